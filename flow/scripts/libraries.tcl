# ==============================================================================
# libraries.tcl : cell and SRAM timing libraries of one corner
# ==============================================================================

# Each flavour (RVT, LVT, SLVT) in the platform's five groups, then the
# SRAMs. The option names the corner where a session holds more than one.
proc read_corner_libraries {corner option flavours macros} {
    global platform
    foreach vt $flavours {
        foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                           OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                           SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro $macros {
        read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
}
