# ----------------------------------------------------------------------------
# eco.tcl   timing repair on the extracted routed top
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set started [clock seconds]

set results $::env(TOP_RESULTS)
read_db $results/route.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Settings that only the router in use has come from its own hook file.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}

set block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

# The parasitics are read into each corner on its own.  Read once for all
# corners, they left fast-corner hold some 6 ps off sign-off's figure.
proc extract_routes {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::lib_corners {
        read_spef -corner $corner $spef
    }

    # The port budgets take their reference register by its clock arrival
    # when the constraints are read, so they are read again on the
    # extracted wires, as sign-off reads them (runs/R18).
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}

# Worst slack, total negative slack and failing endpoints by corner and check
proc slack_figures {} {
    set figures {}
    foreach corner $::lib_corners {
        foreach {check delay} {setup max hold min} {
            set failing [find_timing_paths -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner \
                -group_path_count 1 -sort_by_slack] 0] slack]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            dict set figures "$corner $check" [list $worst $total [llength $failing]]
        }
    }
    return $figures
}

# Master, location and status of each instance, and the pins of each
# signal net
proc layout_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    list $cells $nets
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ============================================================================
# Timing before repair
# ============================================================================

extract_routes $results/route.spef
set before [slack_figures]
set slew_violators        [sta::max_slew_violation_count]
set capacitance_violators [sta::max_capacitance_violation_count]

# ============================================================================
# Repair
# ============================================================================

lassign [layout_state $block] old_cells old_nets

global_route -start_incremental
if {$slew_violators + $capacitance_violators > 0} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, as at the global route.
unset_dont_use [get_lib_cells -quiet HB*xp67_ASAP7_75t_[dict get $vt_tag $delay_cell_vt]]

# Registers on the main branch that take the capture registers' outputs
# repair with the extra hold uncertainty, which is lifted after repair.
set capture_registers [lmap inst [$block getInsts] {
    if {![string match u_fe_capture.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    $inst getName
}]
set capture_outputs [get_pins -of_objects [get_cells $capture_registers] -filter "direction == output"]
set capture_loads {}
foreach pin [get_fanout -from $capture_outputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] && ![string match u_fe_capture.* $cell]} {
        lappend capture_loads $clock_pin
    }
}
set capture_loads [lsort -unique $capture_loads]
puts "capture loads with extra hold uncertainty: [llength $capture_loads]"
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $capture_hold_extra}] $capture_loads
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
unset_clock_uncertainty -hold $capture_loads

# Every cell that the repair left as it was is locked, so that only new,
# resized and moved cells are legalized and the routed neighbourhood stays.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [dict get $old_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Changes
# ============================================================================

lassign [layout_state $block] new_cells new_nets

set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name cell} $new_cells {
    if {![dict exists $old_cells $name]} {
        lappend added [list $name [lindex $cell 0]]
        continue
    }
    lassign [dict get $old_cells $name] old_master old_location
    lassign $cell master location
    if {$master ne $old_master} {
        lappend resized [list $name $old_master $master]
    } elseif {$location ne $old_location} {
        lappend moved [list $name $master]
    }
}
dict for {name cell} $old_cells {
    if {![dict exists $new_cells $name]} {
        lappend removed [list $name [lindex $cell 0]]
    }
}

# A net is routed again where its pins changed, or where one of its cells
# was resized or moved, since the pin shapes then lie elsewhere.
set touched {}
dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach change [concat $resized $moved] {
    foreach iterm [[$block findInst [lindex $change 0]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} {
            dict set touched [$net getName] 1
        }
    }
}
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] > 0}]

# ============================================================================
# Routing
# ============================================================================

set route_drc    -
set antenna_nets -
set access_nets  {}
if {$changed} {
    foreach name [dict keys $touched] {
        destroy_wire [$block findNet $name]
    }
    global_route -end_incremental

    # A pin that the router finds no way into can stop it, also on nets that
    # the repair never touched.  Their wires are destroyed too and the route
    # runs again.
    set attempt 0
    while {[catch {
        detailed_route \
            -bottom_routing_layer $min_routing_layer \
            -top_routing_layer    $max_routing_layer \
            -output_drc           $results/eco_drc.rpt \
            -droute_time_limit    $route_time_limit
    } message]} {
        incr attempt
        set blocked {}
        foreach word [regexp -all -inline {[^\s'"`,;()]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $word]
                set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            }
            if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} {
                lappend blocked $net
            }
        }
        if {$attempt >= $eco_route_attempts || ![llength $blocked]} {
            error "detailed routing failed after $attempt attempts: $message"
        }
        foreach net $blocked {
            destroy_wire $net
            lappend access_nets [$net getName]
        }
    }

    set drc_channel [open $results/eco_drc.rpt]
    set route_drc [regexp -all -line {^\s*violation type} [read $drc_channel]]
    close $drc_channel
    set antenna_nets [check_antennas -report_file $results/eco_antenna.rpt]

    # Wires left with shorts cannot be extracted, so timing after the ECO is
    # left out of the report and the stage fails once it is written.
    if {$route_drc == 0} {
        extract_routes $results/eco.spef
        set after [slack_figures]
    }
} else {
    set after $before
}

write_db  $results/eco.odb
write_def $results/eco.def

# ============================================================================
# Report
# ============================================================================

set channel [open $results/eco.rpt w]
puts $channel [format "%-22s %s" result [expr {$changed ? "changed" : "no change"}]]
puts $channel [format "%-22s %d" runtime_s [expr {[clock seconds] - $started}]]
puts $channel [format "%-22s %s" slew_violators $slew_violators]
puts $channel [format "%-22s %s" capacitance_violators $capacitance_violators]
puts $channel [format "%-22s %s" router_drc $route_drc]
puts $channel [format "%-22s %s" antenna_nets $antenna_nets]
puts $channel [format "%-22s %d" instances_added [llength $added]]
puts $channel [format "%-22s %d" instances_resized [llength $resized]]
puts $channel [format "%-22s %d" instances_removed [llength $removed]]
puts $channel [format "%-22s %d" instances_moved [llength $moved]]
puts $channel [format "%-22s %d" nets_rerouted [expr {$changed ? [dict size $touched] + [llength $access_nets] : 0}]]

puts $channel ""
puts $channel [format "%-8s %-6s %10s %12s %8s %10s %12s %8s" corner check \
    wns_before tns_before failing wns_after tns_after failing]
dict for {key figures} $before {
    lassign $figures worst total failing
    set after_figures {- - -}
    if {[info exists after]} {
        lassign [dict get $after $key] after_worst after_total after_failing
        set after_figures [list [format %.1f $after_worst] [format %.1f $after_total] $after_failing]
    }
    puts $channel [format "%-8s %-6s %10.1f %12.1f %8d %10s %12s %8s" {*}$key \
        $worst $total $failing {*}$after_figures]
}

puts $channel ""
foreach cell $added {
    puts $channel [format "%-8s %-50s %s" added {*}$cell]
}
foreach cell $resized {
    puts $channel [format "%-8s %-50s %s -> %s" resized {*}$cell]
}
foreach cell $removed {
    puts $channel [format "%-8s %-50s %s" removed {*}$cell]
}
foreach cell $moved {
    puts $channel [format "%-8s %-50s %s" moved {*}$cell]
}
if {$changed} {
    foreach name [lsort [dict keys $touched]] {
        puts $channel [format "%-8s %s" rerouted $name]
    }
    foreach name $access_nets {
        puts $channel [format "%-8s %s  (no pin access)" rerouted $name]
    }
}
close $channel

if {$changed && $route_drc > 0} {
    error "the router left $route_drc violations, listed in $results/eco_drc.rpt"
}
