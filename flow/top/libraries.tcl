# ----------------------------------------------------------------------------
# libraries.tcl   slow-corner views of cells, slices and the macro
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set vt_list    $::env(TOP_VT)
set vt_tag     [dict create LVT L RVT R SLVT SL]
set views_dir  [file normalize [file dirname [info script]]/../../views]

# ============================================================================
# Timing views at SS
# ============================================================================

foreach vt $vt_list {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib.gz
    }
}
read_liberty $views_dir/rf_frontend_ss.lib
read_liberty $::env(SLICE_LIB)
