# ==============================================================================
# power_grid.tcl : taps and the supply grid of the partition
# ==============================================================================

source [file dirname [info script]]/common.tcl
open_stage

set block [current_block]

# ==============================================================================
# Taps
# ==============================================================================

# Rows are cut around each macro by its halo, with an end cap at every cut.
# Slivers under 4.5 um, as between the backs of the east way stack and the
# west queue files (4.16 um between their halos), lose their rows. With a
# bound of 4.0 um that sliver kept rows and end caps inside the hard
# blockage of the back-to-back gap, and the placement check refused them
# (DPL-0004 at 480 end caps).
tapcell \
    -distance       25 \
    -row_min_width  4.5 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   $::env(QM_MACRO_HALO_X) \
    -halo_width_y   $::env(QM_MACRO_HALO_Y)

# ==============================================================================
# Supply nets
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard-cell grid
# ==============================================================================

# M8 and M9 form the mesh that the top continues, so both are pins. M7 straps
# join them to the M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(QM_PDN_PITCH_M5) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(QM_PDN_PITCH_M6) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $::env(QM_PDN_PITCH_M7) -offset 2.0

# With the M8 and M9 offset at 3.0 um the VDD mesh was left unjoined to the
# M5 straps (check_power_grid below), at 1.0 um both nets join
add_pdn_stripe -grid core -layer M8 -width $::env(QM_PDN_WIDTH_M8) -spacing $::env(QM_PDN_GAP_TOP) \
    -pitch $::env(QM_PDN_PITCH_M8) -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $::env(QM_PDN_WIDTH_M9) -spacing $::env(QM_PDN_GAP_TOP) \
    -pitch $::env(QM_PDN_PITCH_M9) -offset 1.0

# A stack from M5 straight to M8 leaves M6 landing pads 1.5 um tall, which
# break the deck's 640 nm limit on M6 (M6.W.2), so each layer joins the next.
# The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins are M4 bars across the macro. The core straps stop at
# the halo, so the macro grid carries its own M5 to M7 up to the M8 mesh, and
# joins the rails that run through the halo.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells $::env(QM_MACROS) \
    -halo [list $::env(QM_MACRO_HALO_X) $::env(QM_MACRO_HALO_Y) $::env(QM_MACRO_HALO_X) $::env(QM_MACRO_HALO_Y)] \
    -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(QM_PDN_SRAM_PITCH_M56) -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(QM_PDN_SRAM_PITCH_M56) -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5   -pitch $::env(QM_PDN_SRAM_PITCH_M7) -offset 1.0
add_pdn_connect -grid sram -layers {M2 M5}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.114

pdngen

# ==============================================================================
# Checks
# ==============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage
