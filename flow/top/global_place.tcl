# ----------------------------------------------------------------------------
# global_place.tcl   capture region and timing-driven global placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/pdn.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Unit regions
# ============================================================================

# Units that serve one place of the floorplan are held to it: the capture
# registers, the AGC, the core clock's scan mux and the interface branch's
# root in the channel east of the keep-out, level with the macro pins, so
# that the interface branch stays short; the core reset synchronizer there
# too, because its release reaches the capture and gain registers on the
# early interface branch; the ring node and the epoch timer in the west
# column above the keep-out, where it meets the spine; each merge queue in
# the spine beside its slice column, and the link stage at the spine's east
# end.  The spine's units take their logic with them, which would otherwise
# pile up against the regions' edges and crowd the spine's tracks there.
proc guide_region {name box insts} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "Region %-12s %4d instances" $name [llength $insts]]
}

# Registers of a unit by name, then the logic around them, which carries
# no name of its own.  In each round, a cell joins the unit whose signal
# nets reach at least one of the unit's cells and otherwise only logic,
# blocks and ports; nets of high fanout, such as selects and enables, are
# not followed.
proc unit_instances {patterns {logic_rounds 0}} {
    set block   [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    for {set round 0} {$round < $logic_rounds} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || ![is_logic $inst]} {
                continue
            }
            set inside  0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::logic_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {[dict exists $members $owner]} {
                        incr inside
                    } elseif {$owner ne $inst && ![is_logic $owner] && ![[$owner getMaster] isBlock]} {
                        incr outside
                    }
                }
            }
            if {$inside && !$outside} {
                lappend joined $inst
            }
        }
        foreach inst $joined {
            dict set members $inst 1
        }
    }
    dict keys $members
}

proc is_logic {inst} {
    expr {[string match _* [$inst getName]] && [$inst findITerm CLK] eq "NULL"}
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set frontend    {}
set columns     {}
set spine_north ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rf_frontend"} {
        set frontend $inst
    } elseif {$master eq "acq_slice" && [$inst getOrient] eq "R0"} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    } elseif {$master eq "acq_slice"} {
        set spine_north [[$inst getBBox] yMin]
    }
}
set columns [lsort -integer -index 0 $columns]
set die     [$block getDieArea]

# capture channel
set pin_low  ""
set pin_high ""
foreach iterm [$frontend getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$iterm getBBox]
    set pin_low  [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
}
set keepout_east  [expr {[[$frontend getBBox] xMax] + [um $frontend_keepout]}]
set keepout_north [expr {[[$frontend getBBox] yMax] + [um $frontend_keepout]}]
guide_region capture [list $keepout_east [expr {$pin_low - [um $capture_margin]}] \
    [expr {$keepout_east + [um $capture_depth]}] [expr {$pin_high + [um $capture_margin]}]] [unit_instances $capture_cells]

# west column, as wide as the units need at the region's utilization and as
# high as from the keep-out to the spine
proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}

set column_west [lindex $columns 0 0]
set spine_south [lindex $columns 0 2]
set west_height [expr {$spine_north - $keepout_north}]
set west_cells  [unit_instances $west_column_cells]
set west_width  [expr {round([cell_area $west_cells] / $region_utilization / $west_height)}]
guide_region west_column [list [expr {$column_west - max($west_width, [um $least_region_width])}] \
    $keepout_north $column_west $spine_north] $west_cells

# spine, one stretch per slice column, centred on the span of the column's
# report pins and at least as long as its units need at the region's
# utilization
set spine_depth [expr {$spine_north - $spine_south}]
foreach column $columns patterns $spine_cells {
    lassign $column west east
    set low  ""
    set high ""
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] ne "acq_slice" || [$box xMin] != $west} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match rpt_* [[$iterm getMTerm] getName]]} {
                set pin [$iterm getBBox]
                set low  [expr {$low eq "" ? [$pin xMin] : min($low, [$pin xMin])}]
                set high [expr {$high eq "" ? [$pin xMax] : max($high, [$pin xMax])}]
            }
        }
    }
    set insts  [unit_instances $patterns $logic_rounds]
    set length [expr {max($high - $low + 2 * [um $report_margin], \
        round([cell_area $insts] / $region_utilization / $spine_depth))}]
    set middle [expr {($low + $high) / 2}]
    guide_region spine_[lsearch $columns $column] [list [expr {$middle - $length / 2}] $spine_south \
        [expr {$middle + $length / 2}] $spine_north] $insts
}

# link stage at the spine's east end, up to the east slice column's edge,
# so that the port buffers keep the margin beyond it.  The spine between
# the stretches stays free for the logic that joins them.
set spine_east  [lindex $columns end 1]
set link_insts  [unit_instances $link_cells $logic_rounds]
set link_length [expr {max([um $least_region_width], \
    round([cell_area $link_insts] / $region_utilization / $spine_depth))}]
guide_region link [list [expr {$spine_east - $link_length}] $spine_south $spine_east $spine_north] $link_insts

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density

write_db  $results/global_place.odb
write_def $results/global_place.def
