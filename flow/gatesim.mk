# ==============================================================================
# gatesim.mk : scan shift and four-state runs on netlists
# ==============================================================================

GATE_BUILD         ?= build/gate
GATE_PLATFORM      ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
GATE_PIPE_NETLIST  ?= build/qm_pipe/6_final.v
GATE_TOP_NETLIST   ?= build/qm_top/6_final.v
GATE_OPENROAD      ?= openroad -no_init -no_splash -exit -threads 1
GATE_TIMEOUT_PIPE  ?= 300
GATE_TIMEOUT_TOP   ?= 1200

GATE_SCAN_CLOCKS   := clk:0-6 ring_clk:7
GATE_PARTS         := u_pipe0 u_pipe1 u_pipe2 u_pipe3
GATE_MACROS        := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
GATE_LEFS          := $(GATE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,R L SL SRAM,$(GATE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(foreach macro,$(GATE_MACROS),$(GATE_PLATFORM)/lef/$(macro).lef)
GATE_CELLS         := $(GATE_BUILD)/cells.v
GATE_MODELS         = $(sort $(wildcard rtl/models/*.sv))
GATE_TESTS         := tests/gate

# Control outputs whose register loses its D in the failing runs
GATE_OPEN_PIPE     ?= enq_valid
GATE_OPEN_TOP      ?= p2_desc_ready

# ==============================================================================
# Cell models
# ==============================================================================

$(GATE_CELLS): $(GATE_TESTS)/cell_models.tcl
	mkdir -p $(dir $@)
	tclsh $< $(GATE_PLATFORM)/verilog/stdcell $@

# ==============================================================================
# Runs
# ==============================================================================

# check, output folder, top module, netlists, partitions, bench, time limit,
# cell models when not the kit's
gate_run = GATE_OUT=$(2) GATE_TOP=$(3) GATE_NETLISTS="$(4)" GATE_PARTS="$(5)" \
           GATE_BENCH=$(GATE_TESTS)/$(6) GATE_TIMEOUT=$(7) \
           GATE_LEFS="$(GATE_LEFS)" GATE_CELLS=$(or $(8),$(GATE_CELLS)) GATE_MODELS="$(GATE_MODELS)" \
           GATE_SCAN_CLOCKS="$(GATE_SCAN_CLOCKS)" GATE_OPENROAD="$(GATE_OPENROAD)" \
           tclsh $(GATE_TESTS)/run_gate.tcl $(1)

# damage, output netlist, top module, netlists, extra settings
gate_damage = GATE_DAMAGE=$(1) GATE_DAMAGED=$(2) GATE_TOP=$(3) GATE_NETLISTS="$(4)" $(5) \
              GATE_LEFS="$(GATE_LEFS)" $(GATE_OPENROAD) $(GATE_TESTS)/damage.tcl

# A failing run must fail, and for the reason it was built for
gate_expect = if $(1); then echo "FAIL: the check passed a damaged netlist"; exit 1; fi; \
              grep -E "$(2)" $(3) || { echo "FAIL: the damage was not what failed the check"; exit 1; }

GATE_TARGETS       := scan-shift-pipe scan-shift-pipe-fails xsim-pipe xsim-pipe-fails \
                      scan-shift-top scan-shift-top-fails xsim-top xsim-top-fails

.PHONY: gate-checks $(GATE_TARGETS) xsim-top-generic xsim-top-generic-fails

# Every check runs even when an earlier one fails, and any failure fails the whole
gate-checks: $(GATE_CELLS)
	$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(GATE_TARGETS)

scan-shift-pipe: $(GATE_CELLS)
	$(call gate_run,scan,$(GATE_BUILD)/scan_pipe,qm_pipe,$(GATE_PIPE_NETLIST),,scan_shift_tb.sv,$(GATE_TIMEOUT_PIPE))

scan-shift-top: $(GATE_CELLS)
	$(call gate_run,scan,$(GATE_BUILD)/scan_top,qm_top,$(GATE_TOP_NETLIST) $(GATE_PIPE_NETLIST),$(GATE_PARTS),scan_shift_tb.sv,$(GATE_TIMEOUT_TOP))

xsim-pipe: $(GATE_CELLS)
	$(call gate_run,xsim,$(GATE_BUILD)/xsim_pipe,qm_pipe,$(GATE_PIPE_NETLIST),,xsim_pipe_tb.sv,$(GATE_TIMEOUT_PIPE))

xsim-top: $(GATE_CELLS)
	$(call gate_run,xsim,$(GATE_BUILD)/xsim_top,qm_top,$(GATE_TOP_NETLIST) $(GATE_PIPE_NETLIST),,xsim_top_tb.sv,$(GATE_TIMEOUT_TOP))

# ==============================================================================
# Failing runs
# ==============================================================================

# Chains 2 and 3 trade the SI nets of their middle flops. The shift itself,
# and not only the trace, must see it.
scan-shift-pipe-fails: $(GATE_CELLS)
	$(call gate_damage,scan,$(GATE_BUILD)/damaged/scan_pipe.v,qm_pipe,$(GATE_PIPE_NETLIST))
	$(call gate_expect,$(call gate_run,scan,$(GATE_BUILD)/scan_pipe_fails,qm_pipe,$(GATE_BUILD)/damaged/scan_pipe.v,,scan_shift_tb.sv,$(GATE_TIMEOUT_PIPE)),^CHAIN [23] .*FAIL,$(GATE_BUILD)/scan_pipe_fails/sim.log)

scan-shift-top-fails: $(GATE_CELLS)
	$(call gate_damage,scan,$(GATE_BUILD)/damaged/scan_top.v,qm_top,$(GATE_TOP_NETLIST) $(GATE_PIPE_NETLIST))
	$(call gate_expect,$(call gate_run,scan,$(GATE_BUILD)/scan_top_fails,qm_top,$(GATE_BUILD)/damaged/scan_top.v,$(GATE_PARTS),scan_shift_tb.sv,$(GATE_TIMEOUT_TOP)),^CHAIN [23] .*FAIL,$(GATE_BUILD)/scan_top_fails/sim.log)

xsim-pipe-fails: $(GATE_CELLS)
	$(call gate_damage,reset,$(GATE_BUILD)/damaged/xsim_pipe.v,qm_pipe,$(GATE_PIPE_NETLIST),GATE_DAMAGE_PORT=$(GATE_OPEN_PIPE))
	$(call gate_expect,$(call gate_run,xsim,$(GATE_BUILD)/xsim_pipe_fails,qm_pipe,$(GATE_BUILD)/damaged/xsim_pipe.v,,xsim_pipe_tb.sv,$(GATE_TIMEOUT_PIPE)),^OUTPUT $(GATE_OPEN_PIPE) .*unknown +[1-9],$(GATE_BUILD)/xsim_pipe_fails/sim.log)

xsim-top-fails: $(GATE_CELLS)
	$(call gate_damage,reset,$(GATE_BUILD)/damaged/xsim_top.v,qm_top,$(GATE_TOP_NETLIST) $(GATE_PIPE_NETLIST),GATE_DAMAGE_PORT=$(GATE_OPEN_TOP))
	$(call gate_expect,$(call gate_run,xsim,$(GATE_BUILD)/xsim_top_fails,qm_top,$(GATE_BUILD)/damaged/xsim_top.v,,xsim_top_tb.sv,$(GATE_TIMEOUT_TOP)),^OUTPUT $(GATE_OPEN_TOP) .*unknown +[1-9],$(GATE_BUILD)/xsim_top_fails/sim.log)

# ==============================================================================
# Four-state run on generic netlists
# ==============================================================================

# Both levels are synthesized from the RTL to the tool's own gates, with the
# SRAMs and the clock gate as models, so the top's four-state run needs no
# routed netlist. GENERIC_RTL may name another RTL folder.
GENERIC_RTL        ?= rtl
GENERIC_BUILD      ?= $(GATE_BUILD)/generic
GENERIC_CELLS      := tests/eco/icg_model.sv

# The failing run leaves open the D of the ring's acknowledge register, and
# the ring's ready must then be unknown
GENERIC_OPEN_TOP   ?= u_ring.acknowledge_toggle
GENERIC_SEEN_TOP   ?= ring_in_ready

# level, design file, netlist, partition, extra settings
generic_netlist = mkdir -p $(dir $(3)) && \
                  GENERIC_RTL=$(GENERIC_RTL) GENERIC_DESIGN=$(2) GENERIC_TOP=$(1) GENERIC_NETLIST=$(3) \
                  GENERIC_BLACKBOX=$(4) GENERIC_MODELS="$(GATE_MODELS) $(GENERIC_CELLS)" $(5) \
                  timeout $(GATE_TIMEOUT_TOP) yosys -q -l $(basename $(3)).log -c $(GATE_TESTS)/generic_netlist.tcl

xsim-top-generic:
	$(call generic_netlist,qm_pipe,designs/qm_pipe.json,$(GENERIC_BUILD)/qm_pipe.v)
	$(call generic_netlist,qm_top,designs/qm_top.json,$(GENERIC_BUILD)/qm_top.v,qm_pipe)
	$(call gate_run,xsim,$(GENERIC_BUILD)/xsim_top,qm_top,$(GENERIC_BUILD)/qm_top.v $(GENERIC_BUILD)/qm_pipe.v,,xsim_top_tb.sv,$(GATE_TIMEOUT_TOP),$(GENERIC_CELLS))

xsim-top-generic-fails:
	$(call generic_netlist,qm_pipe,designs/qm_pipe.json,$(GENERIC_BUILD)_fails/qm_pipe.v)
	$(call generic_netlist,qm_top,designs/qm_top.json,$(GENERIC_BUILD)_fails/qm_top.v,qm_pipe,GENERIC_OPEN=$(GENERIC_OPEN_TOP))
	$(call gate_expect,$(call gate_run,xsim,$(GENERIC_BUILD)_fails/xsim_top,qm_top,$(GENERIC_BUILD)_fails/qm_top.v $(GENERIC_BUILD)_fails/qm_pipe.v,,xsim_top_tb.sv,$(GATE_TIMEOUT_TOP),$(GENERIC_CELLS)),^OUTPUT $(GENERIC_SEEN_TOP) .*unknown +[1-9],$(GENERIC_BUILD)_fails/xsim_top/sim.log)
