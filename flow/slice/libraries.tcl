# ----------------------------------------------------------------------------
# libraries.tcl   timing views of cells and SRAMs by corner
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set vt_list    $::env(SLICE_VT)
set vt_tag     [dict create LVT L RVT R SLVT SL]
set sram_cells {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}

# ============================================================================
# Corners
# ============================================================================

# Placement times the slow corner alone.  The tree and routing stages load
# the slow and the fast corner, and each timing view loads one.
set lib_corners [expr {[info exists ::env(SLICE_CORNERS)] ? $::env(SLICE_CORNERS) : "ss"}]
set corner_tag  [dict create ss SS tt TT ff FF]
if {[llength $lib_corners] > 1} {
    define_corners {*}$lib_corners
}

proc read_corner_liberty {corner file} {
    if {[llength $::lib_corners] > 1} {
        read_liberty -corner $corner $file
    } else {
        read_liberty $file
    }
}

# ============================================================================
# Timing views
# ============================================================================

# The SRAMs have one typical view, read at every corner.
foreach corner $lib_corners {
    set tag [dict get $corner_tag $corner]
    foreach vt $vt_list {
        read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$date.lib.gz
        }
    }
    foreach sram $sram_cells {
        read_corner_liberty $corner $platform/lib/NLDM/$sram.lib
    }
}
