# ==============================================================================
# checks.mk : the project's own checks on the final layouts
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

CHECKS          ?= build/checks
CHECK_THREADS   ?= 2
CHECK_TIMEOUT   ?= 3600
CHECK_OPENROAD  := timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA       := timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit
CHECK_TIME      := /usr/bin/time -f "elapsed %e s, peak %M kB"

# ==============================================================================
# Inputs
# ==============================================================================

# Final layouts and the parasitics that each level's sign-off run extracts
CHECK_PIPE_NETLIST ?= build/qm_pipe/6_final.v
CHECK_PIPE_DB      ?= build/qm_pipe/6_final.odb
CHECK_PIPE_SPEF_SS ?= build/signoff/qm_pipe/parasitics/SS.spef
CHECK_PIPE_SPEF_FF ?= build/signoff/qm_pipe/parasitics/FF.spef
CHECK_TOP_NETLIST  ?= build/qm_top/6_final.v
CHECK_TOP_DB       ?= build/qm_top/6_final.odb
CHECK_TOP_SPEF_SS  ?= build/signoff/qm_top/parasitics/SS.spef
CHECK_TOP_SPEF_FF  ?= build/signoff/qm_top/parasitics/FF.spef
CHECK_PIPE_REPORT  ?= build/signoff/qm_pipe/report.json
CHECK_TOP_REPORT   ?= build/signoff/qm_top/report.json

# Limits
CLOCK_INSERTION_LIMIT ?= 595
CLOCK_SKEW_LIMIT      ?= 100
IR_TOTAL_LIMIT        ?= 3.0
SLVT_LIMIT            ?= 35

export CHECK_PIPE_NETLIST CHECK_TOP_NETLIST CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT IR_TOTAL_LIMIT SLVT_LIMIT

# A failing check stops make, so make -k gives every report
.PHONY: own-checks own-checks-fails
own-checks: check-flat-timing check-clock-tree check-slvt check-utilization check-ir-sum
own-checks-fails: check-flat-timing-fails check-clock-tree-fails check-slvt-fails check-utilization-fails check-ir-sum-fails

# ==============================================================================
# Flat timing
# ==============================================================================

# One corner a session, both modes of a corner side by side
FLAT_TIMING ?= $(CHECKS)/flat_timing

define flat_session
CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_TOP_NETLIST=$(3) CHECK_TOP_SPEF=$(4) \
    CHECK_PIPE_SPEF=$(5) CHECK_REPORT=$(6)/$(1)_$(2).rpt \
    $(CHECK_TIME) $(CHECK_STA) scripts/check_flat_timing.tcl > $(6)/$(1)_$(2).log 2>&1
endef

# folder, top netlist, top SPEF at SS, at FF
define flat_timing
mkdir -p $(1)
rm -f $(1)/*.rpt
$(call flat_session,SS,func,$(2),$(3),$(CHECK_PIPE_SPEF_SS),$(1)) & \
$(call flat_session,SS,shift,$(2),$(3),$(CHECK_PIPE_SPEF_SS),$(1)) & \
wait || true
$(call flat_session,FF,func,$(2),$(4),$(CHECK_PIPE_SPEF_FF),$(1)) & \
$(call flat_session,FF,shift,$(2),$(4),$(CHECK_PIPE_SPEF_FF),$(1)) & \
wait || true
tclsh scripts/check_flat_summary.tcl $(1) $(1)/flat_timing.rpt
endef

.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	$(call flat_timing,$(FLAT_TIMING),$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF_SS),$(CHECK_TOP_SPEF_FF))

# u_pipe3's clock behind eight delay cells must fail across its boundary
check-flat-timing-fails: $(CHECKS)/damaged/qm_top.v
	if $(MAKE) --no-print-directory -f flow/checks.mk check-flat-timing FLAT_TIMING=$(CHECKS)/damaged/flat_timing \
	        CHECK_TOP_NETLIST=$(CHECKS)/damaged/qm_top.v > $(CHECKS)/damaged/flat_timing.log 2>&1; then \
	    echo "check-flat-timing passed a delayed partition clock"; exit 1; \
	fi
	grep -E "^(SS|FF) .* FAIL$$" $(CHECKS)/damaged/flat_timing/flat_timing.rpt

$(CHECKS)/damaged/qm_top.v: $(CHECK_TOP_NETLIST) scripts/damage_clock.tcl
	tclsh scripts/damage_clock.tcl $< $@

# ==============================================================================
# Clock insertion and skew
# ==============================================================================

CLOCK_TREE ?= $(CHECKS)/clock_tree

.PHONY: check-clock-tree check-clock-tree-fails
check-clock-tree:
	mkdir -p $(CLOCK_TREE)
	CHECK_CORNER=SS CHECK_MODE=func CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_SS) CHECK_PIPE_SPEF=$(CHECK_PIPE_SPEF_SS) \
	    CHECK_REPORT=$(CLOCK_TREE)/clock_tree.rpt \
	    $(CHECK_TIME) $(CHECK_STA) scripts/check_clock_tree.tcl 2>&1 | tee $(CLOCK_TREE)/clock_tree.log

check-clock-tree-fails: $(CHECKS)/damaged/qm_top.v
	if $(MAKE) --no-print-directory -f flow/checks.mk check-clock-tree CLOCK_TREE=$(CHECKS)/damaged/clock_tree \
	        CHECK_TOP_NETLIST=$(CHECKS)/damaged/qm_top.v > $(CHECKS)/damaged/clock_tree.log 2>&1; then \
	    echo "check-clock-tree passed a delayed partition clock"; exit 1; \
	fi
	grep -E "^skew over its limit$$" $(CHECKS)/damaged/clock_tree/clock_tree.rpt

# ==============================================================================
# SLVT share
# ==============================================================================

.PHONY: check-slvt check-slvt-fails
check-slvt:
	mkdir -p $(CHECKS)/slvt
	CHECK_REPORT=$(CHECKS)/slvt/slvt.rpt $(CHECK_TIME) $(CHECK_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(CHECKS)/slvt/slvt.log

# A master that no library provides must stop the count
check-slvt-fails: $(CHECK_PIPE_NETLIST)
	mkdir -p $(CHECKS)/damaged
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /' $(CHECK_PIPE_NETLIST) > $(CHECKS)/damaged/qm_pipe.v
	! grep -q "BUFx2_ASAP7_75t_Q" $(CHECK_PIPE_NETLIST)
	grep -q "BUFx2_ASAP7_75t_Q" $(CHECKS)/damaged/qm_pipe.v
	if $(MAKE) --no-print-directory -f flow/checks.mk check-slvt CHECKS=$(CHECKS)/damaged \
	        CHECK_PIPE_NETLIST=$(CHECKS)/damaged/qm_pipe.v > $(CHECKS)/damaged/slvt.log 2>&1; then \
	    echo "check-slvt passed a netlist with an unknown master"; exit 1; \
	fi
	tail -3 $(CHECKS)/damaged/slvt/slvt.rpt

# ==============================================================================
# Utilization, channels and strip
# ==============================================================================

.PHONY: check-utilization check-utilization-fails
check-utilization:
	mkdir -p $(CHECKS)/utilization
	QM_INPUT=$(CHECK_PIPE_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS)/utilization/pipe.log 2>&1 || true
	QM_INPUT=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_top_channels.tcl > $(CHECKS)/utilization/top.log 2>&1 || true
	tclsh scripts/check_utilization_summary.tcl $(CHECK_PIPE_DB) $(CHECK_TOP_DB) \
	    $(CHECKS)/utilization/pipe.log $(CHECKS)/utilization/top.log $(CHECKS)/utilization/utilization.rpt

# The floorplan check's damaged copy, and the top with u_pipe3 4.32 um
# further east and a buffer in a channel
check-utilization-fails: $(CHECK_PIPE_DB) $(CHECK_TOP_DB)
	mkdir -p $(CHECKS)/damaged
	QM_INPUT=$(CHECK_PIPE_DB) QM_OUTPUT=$(CHECKS)/damaged/qm_pipe.odb $(CHECK_OPENROAD) flow/scripts/damage_floorplan.tcl
	QM_INPUT=$(CHECK_TOP_DB) QM_OUTPUT=$(CHECKS)/damaged/qm_top.odb $(CHECK_OPENROAD) scripts/damage_channels.tcl
	if $(MAKE) --no-print-directory -f flow/checks.mk check-utilization CHECKS=$(CHECKS)/damaged \
	        CHECK_PIPE_DB=$(CHECKS)/damaged/qm_pipe.odb CHECK_TOP_DB=$(CHECKS)/damaged/qm_top.odb \
	        > $(CHECKS)/damaged/utilization.log 2>&1; then \
	    echo "check-utilization passed a damaged floorplan"; exit 1; \
	fi
	grep "^FAIL" $(CHECKS)/damaged/utilization/utilization.rpt

# ==============================================================================
# IR drop of both levels
# ==============================================================================

.PHONY: check-ir-sum check-ir-sum-fails
check-ir-sum:
	mkdir -p $(CHECKS)/ir_sum
	CHECK_PIPE_REPORT=$(CHECK_PIPE_REPORT) CHECK_TOP_REPORT=$(CHECK_TOP_REPORT) CHECK_REPORT=$(CHECKS)/ir_sum/ir_sum.rpt \
	    tclsh scripts/check_ir_sum.tcl

# The test reports add to 2.7% on VSS with the good top and 3.1% with the bad
check-ir-sum-fails:
	$(MAKE) --no-print-directory -f flow/checks.mk check-ir-sum CHECKS=$(CHECKS)/ir_cases/good \
	    CHECK_PIPE_REPORT=tests/cases/ir_sum_pipe.json CHECK_TOP_REPORT=tests/cases/ir_sum_top_good.json
	if $(MAKE) --no-print-directory -f flow/checks.mk check-ir-sum CHECKS=$(CHECKS)/ir_cases/bad \
	        CHECK_PIPE_REPORT=tests/cases/ir_sum_pipe.json CHECK_TOP_REPORT=tests/cases/ir_sum_top_bad.json; then \
	    echo "check-ir-sum passed a 3.1% sum"; exit 1; \
	fi
	if $(MAKE) --no-print-directory -f flow/checks.mk check-ir-sum CHECKS=$(CHECKS)/ir_cases/missing \
	        CHECK_PIPE_REPORT=tests/cases/ir_sum_pipe.json CHECK_TOP_REPORT=$(CHECKS)/ir_cases/none.json; then \
	    echo "check-ir-sum passed without a top report"; exit 1; \
	fi

# ==============================================================================
# Top before its route, for trial runs
# ==============================================================================

# The top's netlist and estimated parasitics, written from a database
# before its route, placed or with its clock tree. The estimate has one RC
# for every corner.
CHECK_TOP_PLACED_DB ?= build/qm_top/3_4_placed.odb
CHECK_PIPE_VIEW_LIB ?= build/qm_pipe/views/qm_pipe_ss.lib
TOP_PLACED          := $(CHECKS)/top_placed

$(TOP_PLACED)/qm_top.v $(TOP_PLACED)/qm_top.spef &: $(CHECK_TOP_PLACED_DB)
	mkdir -p $(TOP_PLACED)
	CHECK_INPUT=$< CHECK_PIPE_LIB=$(CHECK_PIPE_VIEW_LIB) CHECK_OUTPUT=$(TOP_PLACED) \
	    $(CHECK_TIME) $(CHECK_OPENROAD) scripts/flat_top_estimate.tcl > $(TOP_PLACED)/estimate.log 2>&1

PLACED_TOP_INPUTS := CHECK_TOP_NETLIST=$(TOP_PLACED)/qm_top.v CHECK_TOP_SPEF_SS=$(TOP_PLACED)/qm_top.spef \
                     CHECK_TOP_SPEF_FF=$(TOP_PLACED)/qm_top.spef CHECK_TOP_DB=$(CHECK_TOP_PLACED_DB)

.PHONY: own-checks-placed-top
own-checks-placed-top: $(TOP_PLACED)/qm_top.v
	$(MAKE) --no-print-directory -f flow/checks.mk -k own-checks $(PLACED_TOP_INPUTS) CHECKS=$(CHECKS)/on_placed_top
