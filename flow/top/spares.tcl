# ----------------------------------------------------------------------------
# spares.tcl   spare cell groups of the top
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../spare_groups.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/scan_stitch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc grown {box width} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]
}

# ============================================================================
# Logic area
# ============================================================================

# The top's logic stands in its unit regions and in the spine between the
# slice rows.  The points to cover stop at the keep-out's blockage, and
# sites stand clear of it.
set covered {}
set region_boxes [dict create]
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend covered [box_um $boundary]
        dict lappend region_boxes [$region getName] [box_um $boundary]
    }
}

set slices {}
set halos  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend halos [grown [box_um [$inst getBBox]] $macro_halo]
        if {[[$inst getMaster] getName] eq "acq_slice"} {
            lappend slices [box_um [$inst getBBox]]
        }
    }
}
set die_middle [expr {[[$block getDieArea] yCenter] / double($dbu)}]
set south_top    ""
set north_bottom ""
foreach box $slices {
    lassign $box x0 y0 x1 y1
    if {$y0 < $die_middle} {
        set south_top [expr {$south_top eq "" ? $y1 : max($south_top, $y1)}]
    } else {
        set north_bottom [expr {$north_bottom eq "" ? $y0 : min($north_bottom, $y0)}]
    }
}
set spine_west [tcl::mathfunc::min {*}[lmap box $slices {lindex $box 0}]]
set spine_east [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 2}]]
lappend covered [list $spine_west $south_top $spine_east $north_bottom]

set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [box_um [$blockage getBBox]]
}
set margins $halos
foreach box $keepouts {
    lappend margins [grown $box $spare_clearance]
}
set points     [spare_sample_points $covered [concat $halos $keepouts] $spare_grid]
set candidates [spare_sample_points $covered $margins $spare_grid]

# ============================================================================
# Groups
# ============================================================================

# Each unit region gets a group at the candidate nearest its middle, which
# puts one at each merge point of the spine.
set seeds {}
foreach name $spare_regions {
    if {![dict exists $region_boxes $name]} {
        error "no region $name"
    }
    lassign [lindex [dict get $region_boxes $name] 0] x0 y0 x1 y1
    set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set best ""
    foreach point $candidates {
        set distance [manhattan $middle $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend seeds $best
}

set reach  [expr {$spare_reach - $spare_margin}]
set sites  [spare_sites $points $candidates $seeds $reach $spare_grid]
set groups [insert_spare_groups $block $sites $spare_cells $spare_high_inputs \
                [dict get {LVT L RVT R SLVT SL} $spare_vt] $results/spares.tsv]

# The regions keep other cells out, so a group sited in one joins the
# region's own group of units, or legalization pushes its cells out of the
# region to both ends.
set kinds [concat tielo tiehi [dict keys $spare_cells]]
set index 0
foreach site $sites {
    lassign $site x y
    dict for {name boxes} $region_boxes {
        if {[inside_any $x $y $boxes]} {
            set group [$block findGroup $name]
            foreach kind $kinds {
                $group addInst [$block findInst [format "spare_g%02d_%s" $index $kind]]
            }
        }
    }
    incr index
}
global_connect
puts [format "Spare groups: %d on %d sample points, reach %.1f um" $groups [llength $points] $reach]

write_db  $results/spares.odb
write_def $results/spares.def
