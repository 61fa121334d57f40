# ==============================================================================
# config.mk : flow settings of the qm_pipe partition
# ==============================================================================

export QM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME        = qm_pipe
export DESIGN_NICKNAME    = qm_pipe
export PLATFORM           = asap7

# The top's own modules stay out, so a change there leaves the partition built
QM_TOP_ONLY   = qm_top qm_shaper qm_grant_arb qm_top_ring qm_charge_pipe \
                qm_charge_queue qm_wheel qm_buckets qm_reset_sync
QM_RTL_FILES ?= $(QM_ROOT)/rtl/qm_pkg.sv \
                $(filter-out $(QM_ROOT)/rtl/qm_pkg.sv $(foreach m,$(QM_TOP_ONLY),$(QM_ROOT)/rtl/$(m).sv), \
                    $(sort $(wildcard $(QM_ROOT)/rtl/*.sv)))
export VERILOG_FILES      = $(QM_RTL_FILES)
export SDC_FILE           = $(QM_ROOT)/constraints/qm_pipe.sdc

export QM_MACROS          = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS    = $(foreach m,$(QM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS    = $(foreach m,$(QM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY    = fake.*

# ==============================================================================
# Synthesis
# ==============================================================================

export CORNER                   = WC
export ASAP7_USE_VT             = RVT
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0
export ABC_CLOCK_PERIOD_IN_PS   = 1176.4
export ABC_AREA                 = 0

# The stock adder map strings half adders into ripple chains (the deficit
# compares), which ABC cannot restructure
export ADDER_MAP_FILE           =
export SKIP_REPORT_METRICS      = 1

# ==============================================================================
# Floorplan
# ==============================================================================

export QM_UTILIZATION     = 46
export QM_ASPECT          = 1.2
export QM_CORE_MARGIN     = 2.16

# ==============================================================================
# Macros
# ==============================================================================

export QM_MATCH_CHANNEL   = 40
export QM_QUEUE_CHANNEL   = 24
export QM_MACRO_HALO_X    = 2.16
export QM_MACRO_HALO_Y    = 1.08
export QM_QUEUE_TOP       = 0.70

# ==============================================================================
# Pins
# ==============================================================================

export QM_PIN_LAYER_NS    = M5
export QM_PIN_LAYER_EW    = M4
export QM_PIN_TRACKS      = 2

# ==============================================================================
# Power grid
# ==============================================================================

export QM_PDN_PITCH_M5    = 5.4
export QM_PDN_PITCH_M6    = 5.4
# Fed at the top's bumps, 16 um pads every 45.36 um, the partition's own
# mesh carries the current between bumps. With M7 at 5.4 um, M8 at 10.8 um
# and M9 at 11.34 um (1.6 um straps) its drop was 4.68% VDD and 3.69% VSS
# at the east queue-state files (run pipe 15, limit 2.0%). The mesh trial on
# that run's routed database read 1.79% and 1.64% with the pitches below:
# M8 and M9 straps near the layers' 2.0 um maximum width at their 1.0 um
# wide-metal spacing, M7 at half its pitch, and over the SRAMs M7 at
# 2.16 um and M5 and M6 at 1.35 um. Without the SRAMs' M5 and M6 it read
# 1.96% and 1.81%: each SRAM draws its current at one point.
# M9 keeps a pitch that divides the partition pitch of 136.08 um in the top
# (24 pairs), so that one M9 mesh with bumps runs over all four partitions.
# M8 needs no such fit, because all partitions sit at one height.
export QM_PDN_PITCH_M7    = 2.7
export QM_PDN_PITCH_M8    = 5.4
export QM_PDN_PITCH_M9    = 5.67
export QM_PDN_WIDTH_M8    = 1.7
export QM_PDN_WIDTH_M9    = 1.8
export QM_PDN_GAP_TOP     = 1.0
export QM_PDN_SRAM_PITCH_M7  = 2.16
export QM_PDN_SRAM_PITCH_M56 = 1.35

# ==============================================================================
# Scan
# ==============================================================================

export QM_SCAN_CHAINS     = clk:0-6 ring_clk:7

# ==============================================================================
# Spare cells
# ==============================================================================

# Columns and rows of the even grid, then extra groups at each late change
export QM_SPARE_GRID      = 5 6
export QM_SPARE_CLUSTERS  = wdrr:3 event:3 map:2

# ==============================================================================
# Placement and routing
# ==============================================================================

export QM_PLACE_DENSITY   = 0.60
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# ==============================================================================
# Clock tree
# ==============================================================================

export QM_CTS_ARGS        = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60
