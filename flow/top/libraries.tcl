# ----------------------------------------------------------------------------
# libraries.tcl   timing views of cells, slices and the macro by corner
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set vt_list    $::env(TOP_VT)
set vt_tag     [dict create LVT L RVT R SLVT SL]
set views_dir  [file normalize [file dirname [info script]]/../../views]

# ============================================================================
# Corners
# ============================================================================

# Placement times the slow corner alone.  The tree and routing stages load
# the slow and the fast corner.
set lib_corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "ss"}]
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

# The slow slice view is the one that synthesis and placement were given.
proc slice_liberty {corner} {
    if {$corner eq "ss"} {
        return $::env(SLICE_LIB)
    }
    return [regsub {_ss\.lib$} $::env(SLICE_LIB) _$corner.lib]
}

# ============================================================================
# Timing views
# ============================================================================

foreach corner $lib_corners {
    set tag [dict get $corner_tag $corner]
    foreach vt $vt_list {
        read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            read_corner_liberty $corner $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$date.lib.gz
        }
    }
    read_corner_liberty $corner $views_dir/rf_frontend_$corner.lib
    read_corner_liberty $corner [slice_liberty $corner]
}
