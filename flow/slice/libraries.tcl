# ----------------------------------------------------------------------------
# libraries.tcl   slow-corner timing views of cells and SRAMs
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set vt_list    $::env(SLICE_VT)
set vt_tag     [dict create LVT L RVT R SLVT SL]
set sram_cells {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}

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
foreach sram $sram_cells {
    read_liberty $platform/lib/NLDM/$sram.lib
}

