# ==============================================================================
# qm_top.mk : build the qm_top level on the partition's abstract
# ==============================================================================

# The shared Makefile holds the partition's settings, so each target runs in a
# make of its own that reads only the top's configuration.
TOP_TARGETS := synth-top floorplan-top bumps-top place-top report-top views-pipe \
               cts-top route-top gds-top abstract-top early-top clean-top picture-top \
               views-top views

ifndef TOP_INNER

.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	$(MAKE) --no-print-directory -f flow/qm_top.mk TOP_INNER=1 $@

else

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

include flow/qm_top/config.mk
include flow/qm_top/routed.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
export FLOW_HOME PLATFORM_DIR

# The frozen design is the default. REVISION=eco1 or eco2 names a late
# change, whose partition (and later its top) the ECO stages build in folders
# of their own; every target here then reads and writes those folders.
REVISION     ?= frozen
ifeq ($(REVISION),frozen)
BUILD_SUFFIX :=
else
BUILD_SUFFIX := _$(REVISION)
endif

TOP          := build/qm_top$(BUILD_SUFFIX)

# Stamps follow content, not dates
STAMP        := flow/scripts/stamp.sh
.PHONY: FORCE
FORCE:
PIPE_BUILD   := build/qm_pipe$(BUILD_SUFFIX)
TOP_SCRIPTS  := flow/scripts
TOP_ORFS      = $(TOP)/orfs
TOP_SYNTH     = $(TOP_ORFS)/results/asap7/qm_top/base/1_2_yosys.v
export TOP

NUM_CORES    := $(TOP_THREADS)
export NUM_CORES
OPENROAD     := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TIME         := /usr/bin/time -f "elapsed %e s, peak %M kB"
PYTHON_EXE   ?= /opt/eda/bin/python3

# ==============================================================================
# Partition views
# ==============================================================================

# Once the partition is placed, views written from it replace the
# provisional abstract. The routed partition takes over from the placed one
# as soon as it exists, and the views are written again whenever it changes.
PIPE_VIEWS       := $(PIPE_BUILD)/views
PIPE_FINAL       ?= 6_final
PIPE_ROUTED      := $(PIPE_BUILD)/$(PIPE_FINAL).odb
PIPE_PLACED      := $(PIPE_BUILD)/3_5_placed.odb
PIPE_DB          := $(firstword $(wildcard $(PIPE_ROUTED) $(PIPE_PLACED)))
PROVISIONAL      := $(TOP)/abstract

ifneq ($(PIPE_DB),)
TOP_PIPE_LEF     := $(PIPE_VIEWS)/qm_pipe.lef
TOP_PIPE_LIB     := $(PIPE_VIEWS)/qm_pipe_ss.lib
else
TOP_PIPE_LEF     := $(PROVISIONAL)/qm_pipe.lef
TOP_PIPE_LIB     := $(PROVISIONAL)/qm_pipe_ss.lib
endif
export TOP_PIPE_LEF TOP_PIPE_LIB

# Every stage from the scan swap on reads the partition's libraries at all
# three corners
TOP_PIPE_LIBS    := $(foreach c,ss tt ff,$(subst _ss.lib,_$(c).lib,$(TOP_PIPE_LIB)))

PIPE_CELL_LIBS   := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                    $(foreach m,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(LIB_DIR)/$(m).lib)

.PHONY: abstract-top
abstract-top: $(PROVISIONAL)/qm_pipe.lef

$(PROVISIONAL)/qm_pipe.lef $(PROVISIONAL)/qm_pipe_ss.lib $(PROVISIONAL)/qm_pipe_tt.lib $(PROVISIONAL)/qm_pipe_ff.lib &: rtl/qm_pipe.sv $(TOP_SCRIPTS)/top_pipe_abstract.tcl
	mkdir -p $(TOP)/logs
	RTL_FILES="$(TOP_RTL_FILES)" CELL_LIBS="$(PIPE_CELL_LIBS)" ABSTRACT_DIR=$(PROVISIONAL) \
	    yosys -q -c $(TOP_SCRIPTS)/top_pipe_abstract.tcl 2>&1 | tee $(TOP)/logs/abstract.log

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. Only build/qm_pipe/views is written; the rest of the
# partition's build is read-only here.
VIEW_CORNERS     := ss tt ff
VIEW_CORNER_ss   := SS
VIEW_CORNER_tt   := TT
VIEW_CORNER_ff   := FF
VIEW_MODES       := func shift

# The views need little parallel work
VIEW_THREADS     ?= 2
VIEW_OPENROAD    := openroad -no_init -no_splash -exit -threads $(VIEW_THREADS)
export VIEW_THREADS

PIPE_VIEW_FILES  := $(foreach c,$(VIEW_CORNERS),$(PIPE_VIEWS)/qm_pipe_$(c).lib) \
                    $(PIPE_VIEWS)/qm_pipe.lef $(PIPE_VIEWS)/qm_pipe.v
ifeq ($(PIPE_DB),$(PIPE_ROUTED))
PIPE_VIEW_FILES  += $(foreach c,$(VIEW_CORNERS),$(PIPE_VIEWS)/qm_pipe_$(c).spef)
endif

# The slow corner's session writes the abstract and netlist too
$(PIPE_VIEWS)/qm_pipe.lef $(PIPE_VIEWS)/qm_pipe.v: $(PIPE_VIEWS)/qm_pipe_ss.lib ;
$(PIPE_VIEWS)/qm_pipe_%.spef: $(PIPE_VIEWS)/qm_pipe_%.lib ;

$(TOP)/stamps/views: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/top_pipe_views.tcl $(TOP_SCRIPTS)/libraries.tcl constraints/qm_pipe.sdc

$(PIPE_VIEWS)/qm_pipe_%.lib: $(PIPE_DB) $(TOP)/stamps/views
	@test -n "$(PIPE_DB)" || { echo "qm_pipe views: no placed or final database in $(PIPE_BUILD)" >&2; exit 1; }
	mkdir -p $(PIPE_VIEWS) $(TOP)/logs
	TOP_CORNER=$(VIEW_CORNER_$*) TOP_INPUT=$(PIPE_DB) TOP_VIEWS=$(PIPE_VIEWS) \
	    $(TIME) $(VIEW_OPENROAD) $(TOP_SCRIPTS)/top_pipe_views.tcl 2>&1 | tee $(TOP)/logs/views_$*.log

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each level's views are written from its final database and stream, which
# these targets read and never build. The partition's final database is a
# plain file in this make, so its views follow its date. The top's has its
# stage rule here, so the top's views follow its content through a stamp,
# which never starts the top's flow.
TOP_FINAL        ?= 6_final
TOP_ROUTED       := $(TOP)/$(TOP_FINAL).odb
TOP_VIEWS        := $(TOP)/views

PIPE_HANDOFF     := $(PIPE_VIEW_FILES) $(PIPE_VIEWS)/qm_pipe.gds \
                    $(foreach m,$(VIEW_MODES),$(PIPE_VIEWS)/qm_pipe_$(m).sdc)
TOP_HANDOFF      := $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/qm_top_$(c).lib $(TOP_VIEWS)/qm_top_$(c).spef) \
                    $(TOP_VIEWS)/qm_top.lef $(TOP_VIEWS)/qm_top.v $(TOP_VIEWS)/qm_top.gds \
                    $(foreach m,$(VIEW_MODES),$(TOP_VIEWS)/qm_top_$(m).sdc)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

PIPE_INPUTS      := $(PIPE_ROUTED) $(PIPE_ROUTED:.odb=.gds)
TOP_INPUTS       := $(TOP_ROUTED) $(TOP_ROUTED:.odb=.gds)
PIPE_MISSING     := $(filter-out $(wildcard $(PIPE_INPUTS)),$(PIPE_INPUTS))
TOP_MISSING      := $(filter-out $(wildcard $(TOP_INPUTS)),$(TOP_INPUTS))

ifeq ($(REVISION),frozen)
PIPE_HINT        := make gds-pipe builds it
TOP_HINT         := make gds-top builds it
else
PIPE_HINT        := the ECO stage of revision $(REVISION) builds the partition there first
TOP_HINT         := make gds-top REVISION=$(REVISION) copies the frozen top there and streams it with the revised partition
endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: views views-pipe views-top
views: views-pipe views-top

ifeq ($(PIPE_MISSING),)
views-pipe: $(PIPE_HANDOFF)
	@echo "qm_pipe views of revision $(REVISION) in $(PIPE_VIEWS)"
else
views-pipe:
	@echo "views-pipe: revision $(REVISION) has no $(PIPE_MISSING); $(PIPE_HINT)" >&2
	@exit 1
endif

ifeq ($(PIPE_MISSING)$(TOP_MISSING),)
views-top: $(TOP_HANDOFF)
	@echo "qm_top views of revision $(REVISION) in $(TOP_VIEWS)"
else ifneq ($(PIPE_MISSING),)
views-top:
	@echo "views-top: revision $(REVISION) has no $(PIPE_MISSING); $(PIPE_HINT)" >&2
	@exit 1
else
views-top:
	@echo "views-top: revision $(REVISION) has no $(TOP_MISSING); $(TOP_HINT)" >&2
	@exit 1
endif

# ------------------------------------------------------------------------------
# Partition stream and constraints
# ------------------------------------------------------------------------------

$(PIPE_VIEWS)/qm_pipe.gds: $(PIPE_ROUTED:.odb=.gds)
	mkdir -p $(PIPE_VIEWS)
	cp $< $@

# Constraints of one mode as the timer reads them on the routed layout, with
# the budgets' reference registers found at SS
$(TOP)/stamps/views_sdc: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/views_sdc.tcl $(TOP_SCRIPTS)/libraries.tcl

$(PIPE_VIEWS)/qm_pipe_%.sdc: $(PIPE_VIEWS)/qm_pipe_ss.spef $(TOP)/stamps/views_sdc
	VIEW_DESIGN=qm_pipe VIEW_MODE=$* TOP_INPUT=$(PIPE_ROUTED) VIEW_SPEF=$< VIEW_SDC=$@ \
	    $(TIME) $(VIEW_OPENROAD) $(TOP_SCRIPTS)/views_sdc.tcl 2>&1 | tee $(TOP)/logs/views_sdc_pipe_$*.log

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

$(TOP)/stamps/views_top: FORCE $(foreach c,$(VIEW_CORNERS),$(PIPE_VIEWS)/qm_pipe_$(c).lib)
	@$(STAMP) $@ $(TOP_ROUTED) $(TOP_SCRIPTS)/top_views.tcl $(TOP_SCRIPTS)/libraries.tcl constraints/qm_top.sdc \
	    $(filter %.lib,$^)

# The slow corner's session writes the abstract and netlist too
$(TOP_VIEWS)/qm_top.lef $(TOP_VIEWS)/qm_top.v: $(TOP_VIEWS)/qm_top_ss.lib ;
$(TOP_VIEWS)/qm_top_%.spef: $(TOP_VIEWS)/qm_top_%.lib ;

$(TOP_VIEWS)/qm_top_%.lib: $(TOP)/stamps/views_top
	mkdir -p $(TOP_VIEWS) $(TOP)/logs
	TOP_CORNER=$(VIEW_CORNER_$*) TOP_INPUT=$(TOP_ROUTED) TOP_VIEWS=$(TOP_VIEWS) PIPE_VIEWS=$(PIPE_VIEWS) \
	    $(TIME) $(VIEW_OPENROAD) $(TOP_SCRIPTS)/top_views.tcl 2>&1 | tee $(TOP)/logs/views_top_$*.log

$(TOP_VIEWS)/qm_top_%.sdc: $(TOP_VIEWS)/qm_top_ss.spef $(TOP)/stamps/views_sdc
	VIEW_DESIGN=qm_top VIEW_MODE=$* TOP_INPUT=$(TOP_ROUTED) VIEW_SPEF=$< VIEW_SDC=$@ PIPE_VIEWS=$(PIPE_VIEWS) \
	    $(TIME) $(VIEW_OPENROAD) $(TOP_SCRIPTS)/views_sdc.tcl 2>&1 | tee $(TOP)/logs/views_sdc_top_$*.log

$(TOP)/stamps/views_gds: FORCE
	@$(STAMP) $@ $(TOP_ROUTED:.odb=.gds)

$(TOP_VIEWS)/qm_top.gds: $(TOP)/stamps/views_gds
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_ROUTED:.odb=.gds) $@

# ==============================================================================
# Synthesis
# ==============================================================================

# The platform sets its own list, so the full list goes on make's command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export TOP_DONT_USE

# One step at a time, as for the partition (Makefile, ORFS_PIPE)
ORFS_TOP = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/qm_top/config.mk) \
               WORK_HOME=$(abspath $(TOP_ORFS)) \
               NUM_CORES=$(TOP_THREADS) \
               DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: synth-top
synth-top: $(TOP)/1_synth.v

# The black box keeps the partition's parameters, which the timer's netlist
# reader refuses. The partition is built with its defaults, so they are
# dropped.
$(TOP)/stamps/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL_FILES) constraints/qm_top.sdc flow/qm_top/config.mk

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	mkdir -p $(TOP)/logs
	rm -rf $(TOP_ORFS)
	$(TIME) $(ORFS_TOP) $(abspath $(TOP_SYNTH)) 2>&1 | tee $(TOP)/logs/1_synth.log
	perl -0pe 's/qm_pipe #\(.*?\n\s*\) (u_pipe\d+) \(/qm_pipe $$1 (/gs' $(TOP_SYNTH) > $@.part
	! grep -n "#(" $@.part
	mv $@.part $@

# ==============================================================================
# Own stages, each from the database of the one before
# ==============================================================================

# stage name, input, script, extra dependencies
define top_stage
$(TOP)/stamps/$(1): FORCE $(filter $(TOP)/% $(PIPE_BUILD)/%,$(4))
	@$(STAMP) $$@ $(TOP_SCRIPTS)/$(3).tcl $(TOP_SCRIPTS)/top_common.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_SCRIPTS)/netlist.tcl $(4)

$(TOP)/$(1).odb: $(2) $(TOP)/stamps/$(1)
	mkdir -p $(TOP)/logs $(TOP)/reports
	TOP_STAGE=$(1) TOP_INPUT=$(2) $(TIME) $(OPENROAD) $(TOP_SCRIPTS)/$(3).tcl 2>&1 | tee $(TOP)/logs/$(1).log
endef

# Extracted parasitics of any stage's database
$(TOP)/stamps/extract: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/top_extract.tcl $(TOP_SCRIPTS)/top_common.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_SCRIPTS)/netlist.tcl

$(TOP)/%.spef: $(TOP)/%.odb $(TOP)/stamps/extract
	TOP_STAGE=$*_spef TOP_INPUT=$< TOP_SPEF=$@ $(TIME) $(OPENROAD) $(TOP_SCRIPTS)/top_extract.tcl 2>&1 | tee $(TOP)/logs/$*_spef.log

ifeq ($(REVISION),frozen)
$(eval $(call top_stage,2_1_floorplan,$(TOP)/1_synth.v,top_floorplan,$(TOP_PIPE_LEF)))
$(eval $(call top_stage,2_2_pins,$(TOP)/2_1_floorplan.odb,top_pins))
$(eval $(call top_stage,2_3_grid,$(TOP)/2_2_pins.odb,top_power_grid,$(TOP_SCRIPTS)/top_bumps.tcl flow/qm_top/config.mk))
$(eval $(call top_stage,2_4_scan,$(TOP)/2_3_grid.odb,top_scan_swap,$(TOP_SCRIPTS)/scan_chains.tcl $(TOP_PIPE_LIBS) constraints/qm_top.sdc))
$(eval $(call top_stage,3_1_global,$(TOP)/2_4_scan.odb,top_global_place))
$(eval $(call top_stage,3_2_stitch,$(TOP)/3_1_global.odb,top_scan_stitch,$(TOP_SCRIPTS)/scan_chains.tcl))
$(eval $(call top_stage,3_3_legal,$(TOP)/3_2_stitch.odb,top_detail_place))
$(eval $(call top_stage,3_4_placed,$(TOP)/3_3_legal.odb,top_repair))
# The clock tree stage runs under OpenROAD's Python interpreter, which alone
# can set the tree builder's leaf limit (top_cts.py holds the limit and its
# reason); top_clock_tree.tcl then reads the clustering settings from the
# configuration as before
$(TOP)/stamps/4_1_cts: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/top_cts.py $(TOP_SCRIPTS)/top_clock_tree.tcl $(TOP_SCRIPTS)/top_common.tcl \
	    $(TOP_SCRIPTS)/libraries.tcl $(TOP_SCRIPTS)/netlist.tcl $(TOP_SCRIPTS)/top_clocks.tcl \
	    $(TOP_SCRIPTS)/sram_clocks.tcl constraints/qm_top.sdc flow/qm_top/config.mk

$(TOP)/4_1_cts.odb: $(TOP)/3_4_placed.odb $(TOP)/stamps/4_1_cts
	mkdir -p $(TOP)/logs $(TOP)/reports
	TOP_STAGE=4_1_cts TOP_INPUT=$< $(TIME) openroad -python -no_splash -exit -threads $(TOP_THREADS) \
	    $(TOP_SCRIPTS)/top_cts.py 2>&1 | tee $(TOP)/logs/4_1_cts.log
$(eval $(call top_stage,4_2_repair,$(TOP)/4_1_cts.odb,top_cts_repair,$(TOP_SCRIPTS)/top_clocks.tcl constraints/qm_top.sdc))
$(eval $(call top_stage,4_3_hold,$(TOP)/4_2_repair.odb,top_cts_hold,constraints/qm_top.sdc))
$(eval $(call top_stage,5_1_grt,$(TOP)/4_3_hold.odb,top_global_route,$(TOP_SCRIPTS)/top_clocks.tcl constraints/qm_top.sdc))
$(eval $(call top_stage,5_2_setup,$(TOP)/5_1_grt.odb,top_global_route_setup,constraints/qm_top.sdc))
$(eval $(call top_stage,5_3_hold,$(TOP)/5_2_setup.odb,top_global_route_hold,constraints/qm_top.sdc))
$(eval $(call top_stage,5_4_drt,$(TOP)/5_3_hold.odb,top_detail_route,flow/qm_top/config.mk))
$(eval $(call top_stage,5_5_swap,$(TOP)/5_4_drt.odb,top_routed_repair,$(TOP_SCRIPTS)/vt_swap.tcl $(TOP)/5_4_drt.spef flow/qm_top/config.mk))
$(eval $(call top_stage,5_6_eco,$(TOP)/5_5_swap.odb,top_routed_eco,$(TOP_SCRIPTS)/vt_swap.tcl $(TOP_SCRIPTS)/held_wires.tcl $(TOP)/5_4_drt.spef flow/qm_top/routed.mk))
$(TOP)/5_6_eco.odb: export TOP_ECO_SPEF = $(TOP)/5_4_drt.spef
# Decap gives way only around the new cells and the gaps take filler, so the
# wires that stay meet no new decap (named here too, since a second pass's
# settings would otherwise reach this stage whenever make builds it for one)
$(TOP)/5_6_eco.odb: export TOP_ECO_LOCAL_DECAP = 1

# Vt swaps take up what the splits cost setup: one bucket register missed
# by 5.5 ps after the change (run top 12)
$(eval $(call top_stage,5_8_swap,$(TOP)/5_6_eco.odb,top_routed_swap,$(TOP_SCRIPTS)/vt_swap.tcl $(TOP)/5_6_eco.spef))
$(eval $(call top_stage,5_9_supply,$(TOP)/5_8_swap.odb,top_supply))
TOP_FILL_INPUT   := $(TOP)/5_9_supply.odb

# A second pass on the first one's wires splits the leaves that still miss
# (one half of the buckets' level 0 leaf kept 76 ps at SS, run top 12). It
# is not in the chain: routed on the whole die it took over 90 minutes and
# ended with 211 markers (run top 12), and with unchanged nets held it has
# not been run.
$(eval $(call top_stage,5_7_eco,$(TOP)/5_6_eco.odb,top_routed_eco,$(TOP_SCRIPTS)/vt_swap.tcl $(TOP_SCRIPTS)/held_wires.tcl $(TOP)/5_6_eco.spef flow/qm_top/routed.mk))
$(TOP)/5_7_eco.odb: export TOP_ECO_SPEF = $(TOP)/5_6_eco.spef
$(TOP)/5_7_eco.odb: export TOP_ECO_LOCAL_DECAP = 1

else

# A revision starts from the frozen top's final database, with the revised
# partition's obstructions added, and takes the routed change on the revised
# partition's views: hold cells where the revised partition asks for them,
# and routes clear of its new obstructions.
TOP_FROZEN       := build/qm_top
TOP_FROZEN_PIPE_LEF := build/qm_pipe/views/qm_pipe.lef
$(TOP)/stamps/5_5_start: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/top_revision_start.tcl $(TOP_SCRIPTS)/top_common.tcl $(TOP_SCRIPTS)/libraries.tcl $(TOP_PIPE_LEF) $(TOP_FROZEN_PIPE_LEF)

$(TOP)/5_5_start.odb: $(TOP_FROZEN)/6_final.odb $(TOP)/stamps/5_5_start
	mkdir -p $(TOP)/logs $(TOP)/reports
	TOP_STAGE=5_5_start TOP_INPUT=$< TOP_FROZEN_PIPE_LEF=$(TOP_FROZEN_PIPE_LEF) \
	    $(TIME) $(OPENROAD) $(TOP_SCRIPTS)/top_revision_start.tcl 2>&1 | tee $(TOP)/logs/5_5_start.log
	# KLayout reads every LEF beside the DEF that it streams, and the start's
	# copy of the abstract would give it qm_pipe twice
	rm -f $(TOP)/qm_pipe_revised.lef

$(eval $(call top_stage,5_6_eco,$(TOP)/5_5_start.odb,top_routed_eco,$(TOP_SCRIPTS)/vt_swap.tcl $(TOP_SCRIPTS)/held_wires.tcl $(TOP_PIPE_LIBS) flow/qm_top/routed.mk))
# Its parasitics are extracted from its own start, whose wires are the
# frozen top's
$(TOP)/5_6_eco.odb: $(TOP)/5_5_start.spef
$(TOP)/5_6_eco.odb: export TOP_ECO_SPEF = $(TOP)/5_5_start.spef
$(TOP)/5_6_eco.odb: export TOP_ECO_LOCAL_DECAP = 1
# Nets whose wires the start took off are routed here where the change
# kept its route
$(eval $(call top_stage,5_7_route,$(TOP)/5_6_eco.odb,top_revision_route,flow/qm_top/config.mk))
# Supply ends are cut back to two routing pitches from the revised
# obstructions, which the deck asks on M6 where the start's cut at the
# minimum spacing left 32 nm
$(eval $(call top_stage,5_8_clear,$(TOP)/5_7_route.odb,top_revision_clear,$(TOP_FROZEN_PIPE_LEF)))
$(TOP)/5_8_clear.odb: export TOP_FROZEN_PIPE_LEF := $(TOP_FROZEN_PIPE_LEF)
TOP_FILL_INPUT   := $(TOP)/5_8_clear.odb

endif

$(eval $(call top_stage,6_1_fill,$(TOP_FILL_INPUT),top_fill))
$(eval $(call top_stage,6_final,$(TOP)/6_1_fill.odb,top_final))
$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb ;

.PHONY: floorplan-top place-top report-top bumps-top
floorplan-top: $(TOP)/2_3_grid.odb

# The sign-off configurations read the bumps from committed copies
bumps-top: $(TOP)/2_3_grid.odb
	cp $(TOP)/bumps.toml signoff/qm_top.bumps.toml
	cp $(TOP)/pipe_bumps.toml signoff/qm_pipe.bumps.toml

place-top: $(TOP)/3_4_placed.odb
	$(MAKE) --no-print-directory -f flow/qm_top.mk TOP_INNER=1 report-top

TOP_REPORT      ?= 3_4_placed
TOP_PARASITICS  ?= placement
report-top:
	TOP_STAGE=report_$(TOP_REPORT) TOP_INPUT=$(TOP)/$(TOP_REPORT).odb QM_MODE=func TOP_PARASITICS=$(TOP_PARASITICS) \
	    $(TIME) $(OPENROAD) $(TOP_SCRIPTS)/top_report.tcl 2>&1 | tee $(TOP)/logs/report_$(TOP_REPORT).log

# ==============================================================================
# Clock tree, route and stream
# ==============================================================================

.PHONY: cts-top route-top gds-top
cts-top: $(TOP)/4_3_hold.odb
	$(MAKE) --no-print-directory -f flow/qm_top.mk TOP_INNER=1 report-top TOP_REPORT=4_3_hold

route-top: $(TOP)/5_4_drt.odb
	$(MAKE) --no-print-directory -f flow/qm_top.mk TOP_INNER=1 report-top TOP_REPORT=5_4_drt TOP_PARASITICS=extracted

# Detailed route starts only from a global route without overflow, read
# from the last global route before it
$(TOP)/5_4_drt.odb: | $(TOP)/5_3_hold.ok
$(TOP)/5_3_hold.ok: $(TOP)/5_3_hold.odb
	overflow=$$(grep -E "^Total +[0-9]+ +[0-9]+ " $(TOP)/logs/5_3_hold.log | tail -1 | awk '{print $$NF}'); \
	    echo "global route overflow: $$overflow"; test -n "$$overflow" && test "$$overflow" = 0
	touch $@

# The partition's stream keeps its own via cells, whose names the top's
# may share, so a copy with those cells renamed is merged instead
TOP_PIPE_GDS  := $(TOP)/qm_pipe_merge.gds
$(TOP)/stamps/pipe_gds: FORCE
	@$(STAMP) $@ $(TOP_SCRIPTS)/top_pipe_gds.py

$(TOP_PIPE_GDS): $(PIPE_BUILD)/6_final.gds $(TOP)/stamps/pipe_gds
	$(PYTHON_EXE) $(TOP_SCRIPTS)/top_pipe_gds.py $< $@ qm_pipe \
	    2>&1 | tee $(TOP)/logs/qm_pipe_merge.log

# The layer map's LEF paths count from the DEF's folder
TOP_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach f,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
            $(TOP_PIPE_LEF)
TOP_GDS   = $(foreach f,R L SL SRAM,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(f)_220121a.gds) \
            $(TOP_PIPE_GDS)

$(TOP)/klayout.lyt: flow/qm_top/config.mk $(TOP_PIPE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $@ --lef-files $(TOP_LEFS) --reference-dir $(TOP)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TOP_PIPE_GDS) flow/scripts/def_short_ends.py
	python3 flow/scripts/def_short_ends.py $(TOP)/6_final.def $(TOP)/6_final.stream.def
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	    klayout -zz -rd design_name=qm_top -rd in_def=$(TOP)/6_final.stream.def -rd in_files="$(TOP_GDS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/6_final_gds.log

gds-top: $(TOP)/6_final.gds

# Layout picture, cells coloured by unit
TOP_PICTURE ?= 6_final
.PHONY: picture-top
picture-top: $(TOP)/$(TOP_PICTURE).odb
	QM_INPUT=$< QM_BOXES=$(TOP)/reports/$(TOP_PICTURE).boxes $(OPENROAD) $(TOP_SCRIPTS)/picture.tcl
	$(PYTHON_EXE) $(TOP_SCRIPTS)/picture.py $(TOP)/reports/$(TOP_PICTURE).boxes $(TOP)/reports/$(TOP_PICTURE).png

.PHONY: early-top
early-top: $(TOP)/3_4_placed.odb
	signoff run signoff/qm_top.toml --early $<

.PHONY: clean-top
clean-top:
	rm -rf $(TOP)

endif
