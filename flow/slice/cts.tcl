# ----------------------------------------------------------------------------
# cts.tcl   clock trees, early SRAM clocks and timing repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/detail_place.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set cell_tag _ASAP7_75t_[dict get $vt_tag [lindex $vt_list 0]]

# Clock wires are estimated at the resistance of M5, where the router puts
# the tree; the platform's default is nearly three times higher.
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The SRAMs need 50 ps of hold on every input.  Their clock branches are
# taken off the net before the tree is built and hung on the register tree
# afterwards, at a point that runs ahead of the registers that drive them.
# A RAM behind a clock gate keeps its pin on the gate's output, and the
# gate's clock pin is what is taken off and hung.
proc clock_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set gate [clock_gate_driver [$iterm getNet]]
        if {$gate eq "NULL"} {
            lappend sram_clock_pins [list $inst $iterm [$iterm getNet] NULL]
            $iterm disconnect
        } else {
            set gate_clock [$gate findITerm CLK]
            lappend sram_clock_pins [list $inst $iterm [$gate_clock getNet] $gate]
            $gate_clock disconnect
        }
    }
}

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis \
    -root_buf  $clock_root_buffer$cell_tag \
    -buf_list  [lmap cell $clock_buffers {string cat $cell $cell_tag}] \
    -max_skew  $clock_max_skew
report_cts -out_file $results/cts_tree.rpt

# ============================================================================
# Clock arrivals
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree below a port, through buffers only, so that no SRAM is
# hung behind a clock gate.
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
            lappend found {*}[tree_nets [$output getNet]]
        }
    }
    return $found
}

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    expr {[string is double -strict $arrival] ? $arrival : ""}
}

proc mean_register_arrival {sram} {
    set inputs  [get_pins -quiet [$sram getName]/*_in*]
    set sources [get_fanin -to $inputs -startpoints_only -flat -only_cells]
    set total 0.0
    set count 0
    foreach cell $sources {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [late_arrival $clock_pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$count ? $total / $count : ""}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ============================================================================
# Ring tree latency
# ============================================================================

# In scan shift one clock drives both ports, and the port budgets count from
# its mean arrival over all registers, most of which are on the core tree.
# The ring tree is therefore delayed at its root to the core tree's mean, so
# that the ring outputs do not launch far ahead of it.
proc mean_tree_arrival {port} {
    set total 0.0
    set count 0
    foreach cell [get_fanout -from [get_ports $port] -flat -only_cells -endpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        set arrival [late_arrival $clock_pin]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$total / $count}
}

set ring_delay_cell $ring_delay_buffer$cell_tag
set ring_gap        [expr {[mean_tree_arrival clk] - [mean_tree_arrival ring_clk]}]
set ring_buffers    0
set step            $ring_gap
while {$ring_gap > $step / 2} {
    insert_buffer -buffer_cell $ring_delay_cell -net ring_clk \
        -buffer_name ring_clock_delay_$ring_buffers -net_name ring_clock_delay_$ring_buffers
    incr ring_buffers
    estimate_parasitics -placement
    set gap  [expr {[mean_tree_arrival clk] - [mean_tree_arrival ring_clk]}]
    set step [expr {$ring_gap - $gap}]
    set ring_gap $gap
    if {$step <= 0} {
        error "ring tree delay does not grow"
    }
}
puts [format "Ring tree delayed by %d buffers, %.1f ps from the core tree's mean" $ring_buffers $ring_gap]

# ============================================================================
# SRAM clock buffers
# ============================================================================

# Each SRAM gets a buffer of its own at its clock pin, so that the heavy
# pin does not slow the branch that it is hung on.  A gated RAM's clock gate
# takes the buffer's place: it is moved to the pin and given the drive of a
# clock buffer, so that the branch is no longer than an ungated one.  The
# branch's input (the buffer's, or the gate's clock pin) is tried on each
# tree net within reach, and stays on the one whose measured lead comes
# nearest the target, wire and gate priced in.  A second sweep settles the
# SRAMs whose registers the later taps have moved.
proc tap_candidates {nets x y} {
    global dbu sram_tap_reach
    set found {}
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found_xy driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance <= $sram_tap_reach} {
            lappend found [list $net $distance]
        }
    }
    if {![llength $found]} {
        error "no tree net within $sram_tap_reach um of ($x, $y)"
    }
    return $found
}

proc sram_lead {sram clock_pin} {
    estimate_parasitics -placement
    expr {[mean_register_arrival $sram] - [late_arrival $clock_pin]}
}

set buffer_cell $sram_clock_buffer$cell_tag
set gate_master [[ord::get_db] findMaster $sram_clock_gate$cell_tag]
if {$gate_master eq "NULL"} {
    error "no master $sram_clock_gate$cell_tag"
}
set tap_buffer_cell $sram_tap_buffer$cell_tag
set srams {}
set gates 0
set index 0
set taps  0
foreach sram [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]] {
    set pins {}
    set gate NULL
    foreach entry $sram_clock_pins {
        lassign $entry owner iterm net entry_gate
        if {$owner eq $sram} {
            lappend pins $iterm
            set port_net $net
            if {$entry_gate ne "NULL"} {
                set gate $entry_gate
            }
        }
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set candidates [tap_candidates [tree_nets $port_net] $pin_x $pin_y]

    set load_pins {}
    foreach iterm $pins {
        if {$gate eq "NULL"} {
            $iterm connect [lindex $candidates 0 0]
        }
        lappend load_pins [get_pins [$sram getName]/[[$iterm getMTerm] getName]]
    }
    if {$gate eq "NULL"} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
        incr index
        set tap_pin [[[net_driver [[lindex $pins 0] getNet]] getInst] findITerm A]
    } else {
        $gate swapMaster $gate_master
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        set tap_pin [$gate findITerm CLK]
        $tap_pin connect [lindex $candidates 0 0]
        incr gates
    }

    # The branch's long wire hangs on a buffer of its own at the tap, so
    # that it does not slow the tree net's registers (runs/R24)
    lassign [[net_driver [$tap_pin getNet]] getAvgXY] found driver_x driver_y
    insert_buffer -buffer_cell $tap_buffer_cell \
        -load_pins [get_pins [[$tap_pin getInst] getName]/[[$tap_pin getMTerm] getName]] \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name sram_clock_buffer_tap_$taps -net_name sram_clock_tap_$taps
    set tap_buffer [[net_driver [$tap_pin getNet]] getInst]
    set tap_pin    [$tap_buffer findITerm A]
    incr taps
    lappend srams [list $sram [lindex $load_pins 0] $tap_pin $candidates $tap_buffer]
}
set ram_gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clock_gate* [$inst getName]]} {
        incr ram_gates
    }
}
if {$gates != $ram_gates} {
    error "$gates SRAM clock gates moved to their RAMs, against $ram_gates RAM clock gates in the netlist"
}
puts "SRAM clock gates moved to their RAMs: $gates"

set tap_masters [lmap name $sram_tap_buffers { [ord::get_db] findMaster $name$cell_tag }]
lassign $sram_lead_range lead_min lead_max
foreach sweep {1 2} {
    foreach entry $srams {
        lassign $entry sram clock_pin tap_pin candidates tap_buffer
        set best_cost ""
        foreach candidate $candidates {
            lassign $candidate net distance
            $tap_pin disconnect
            $tap_pin connect $net
            lassign [[net_driver $net] getAvgXY] found driver_x driver_y
            $tap_buffer setLocation $driver_x $driver_y
            foreach master $tap_masters {
                $tap_buffer swapMaster $master
                set lead [sram_lead $sram $clock_pin]
                set cost [expr {abs($lead - $sram_clock_lead) + $sram_tap_wire_cost * $distance}]
                if {$lead > $lead_max} {
                    set cost [expr {$cost + $sram_lead_penalty * ($lead - $lead_max)}]
                } elseif {$lead < $lead_min} {
                    set cost [expr {$cost + $sram_lead_penalty * ($lead_min - $lead)}]
                }
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best        $net
                    set best_master $master
                    set best_cost   $cost
                }
            }
        }
        $tap_pin disconnect
        $tap_pin connect $best
        $tap_buffer swapMaster $best_master
        lassign [[net_driver $best] getAvgXY] found driver_x driver_y
        $tap_buffer setLocation $driver_x $driver_y
    }
}

estimate_parasitics -placement
set report [open $results/sram_clocks.rpt w]
puts $report [format "%-46s %10s %10s %10s  %-24s %s" sram registers clock lead tap buffer]
foreach entry $srams {
    lassign $entry sram clock_pin tap_pin candidates tap_buffer
    set registers [mean_register_arrival $sram]
    set clock     [late_arrival $clock_pin]
    puts $report [format "%-46s %10.1f %10.1f %10.1f  %-24s %s" [$sram getName] \
        $registers $clock [expr {$registers - $clock}] [[$tap_pin getNet] getName] \
        [[$tap_buffer getMaster] getName]]
}
close $report

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold ends within reach of the margin before repair, for flow/hold_classes.py
proc clock_driver {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return -
    }
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock eq ""} {
        return -
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction==output"]
    expr {$driver eq "" ? "-" : [get_full_name [get_cells -of_objects $driver]]}
}

foreach corner $lib_corners {
    set channel [open $results/hold_before_repair_$corner.tsv w]
    puts $channel [join {slack_ps start end start_clock end_clock} "\t"]
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max [expr {$hold_margin + 28.0}]] {
        set start_pin [get_property $end startpoint]
        set end_pin   [get_property $end endpoint]
        puts $channel [join [list [format %.2f [expr {[get_property $end slack]}]] [get_full_name $start_pin] \
            [get_full_name $end_pin] [clock_driver $start_pin] [clock_driver $end_pin]] "\t"]
    }
    close $channel
}

repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

write_db  $results/cts.odb
write_def $results/cts.def

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source $flow_dir/timing_report.tcl
stage_report $results/cts.rpt

set channel [open $results/cts.rpt a]
puts $channel [format "%-20s %d" hold_buffers [llength [get_cells -quiet hold*]]]
puts $channel [format "%-20s %d" clock_buffers [llength [get_cells -quiet clkbuf*]]]
puts $channel [format "%-20s %d" ring_delay_buffers $ring_buffers]
close $channel
