# ----------------------------------------------------------------------------
# scan_stitch.tcl   clock gate groups and scan chains by placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/global_place.odb

set block [ord::get_db_block]

# ============================================================================
# Clock gate groups
# ============================================================================

# Synthesis shares the registers of one load condition among equal gates of
# at most 16 in the order of its netlist, so the taps of a delay line and
# the links of a scan chain stood on different gated branches and bought
# hold buffers against their skew (runs/R23).  The registers of each set of
# equal gates are shared out again by placement, and a chain of registers
# that load each other directly stays whole under one gate, or is cut into
# runs of consecutive taps where it is longer than a gate's share.
set gate_fanout 16

# A gate input's source net, through buffers and inverter pairs
proc buffered_source {net} {
    set inverted 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    list [$net getName] $inverted
}

proc center_of {registers} {
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}

# Splits items {weight x y registers} into count groups near the mean
# weight by cuts across the longer side of their spread.  Each cut is the
# one nearest its target on either side that leaves no group empty.
proc bisect_items {items count} {
    if {$count == 1} {
        return [list $items]
    }
    set xs     [lmap item $items {lindex $item 1}]
    set ys     [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items  [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set total 0
    foreach item $items {
        incr total [lindex $item 0]
    }
    set first_count [expr {$count / 2}]
    set target [expr {double($total) * $first_count / $count}]
    set sum  0
    set best 1
    set best_error ""
    for {set cut 1} {$cut < [llength $items]} {incr cut} {
        incr sum [lindex $items $cut-1 0]
        if {$cut < $first_count || [llength $items] - $cut < $count - $first_count} {
            continue
        }
        set error [expr {abs($sum - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best $cut
            set best_error $error
        }
    }
    concat [bisect_items [lrange $items 0 $best-1] $first_count] \
           [bisect_items [lrange $items $best end] [expr {$count - $first_count}]]
}

# Sets of equal gates: same clock, enable and test enable
set gate_sets [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match clockgate* [$inst getName]]} {
        continue
    }
    set key {}
    foreach pin {CLK ENA SE} {
        lappend key {*}[buffered_source [[$inst findITerm $pin] getNet]]
    }
    dict lappend gate_sets $key $inst
}

set moved_registers 0
set regrouped_gates 0
set cut_chains      0
set largest_group   0
dict for {key gates} $gate_sets {
    if {[llength $gates] < 2} {
        continue
    }

    # Registers of the set
    set registers {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match *DF* [[$load getMaster] getName]]} {
                error "[$gate getName] clocks [$load getName]/[[$iterm getMTerm] getName], which is no register"
            }
            lappend registers $load
        }
    }

    # Chains of registers whose output drives another's D directly
    array unset ::chain_next
    array unset ::chain_previous
    foreach register $registers {
        set ::chain_next($register) {}
    }
    foreach register $registers {
        set net [[$register findITerm QN] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [info exists ::chain_next($load)]} {
                lappend ::chain_next($register) $load
                lappend ::chain_previous($load) $register
            }
        }
    }
    set items {}
    foreach register $registers {
        if {[info exists ::chain_previous($register)]} {
            continue
        }
        set chain {}
        set tap $register
        while {1} {
            lappend chain $tap
            if {[llength $::chain_next($tap)] != 1} {
                break
            }
            set tap [lindex $::chain_next($tap) 0]
            if {[llength $::chain_previous($tap)] != 1} {
                break
            }
        }
        set pieces [expr {int(ceil(double([llength $chain]) / $gate_fanout))}]
        if {$pieces > 1} {
            incr cut_chains
        }
        set length [expr {int(ceil(double([llength $chain]) / $pieces))}]
        for {set start 0} {$start < [llength $chain]} {incr start $length} {
            set piece [lrange $chain $start [expr {$start + $length - 1}]]
            lappend items [list [llength $piece] {*}[center_of $piece] $piece]
        }
    }
    set covered 0
    foreach item $items {
        incr covered [lindex $item 0]
    }
    if {$covered != [llength $registers]} {
        error "chains of the gates of [lindex $gates 0 getName] hold $covered of [llength $registers] registers"
    }
    if {[llength $items] <= [llength $gates]} {
        continue
    }

    # Each group goes to the nearest free gate, which moves to its middle
    set free $gates
    foreach group [bisect_items $items [llength $gates]] {
        set members [concat {*}[lmap item $group {lindex $item 3}]]
        lassign [center_of $members] center_x center_y
        set best ""
        foreach gate $free {
            lassign [$gate getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $gate
                set best_distance $distance
            }
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set gclk [[$best findITerm GCLK] getNet]
        foreach member $members {
            set clock [$member findITerm CLK]
            if {[$clock getNet] ne $gclk} {
                $clock disconnect
                $clock connect $gclk
                incr moved_registers
            }
        }
        $best setLocation [expr {int($center_x)}] [expr {int($center_y)}]
        $best setPlacementStatus PLACED
        set largest_group [expr {max($largest_group, [llength $members])}]
        incr regrouped_gates
    }
}
puts "Clock gates regrouped: $regrouped_gates, registers moved to another gate: $moved_registers,\
 chains cut: $cut_chains, largest group: $largest_group"

# ============================================================================
# Clock domains
# ============================================================================

# The clock port behind a register's clock pin, traced back through clock
# gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The registers behind one built gate go into the chains as one group, so
# that shift paths stay under a common gate as far as they can.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clockgate* [[$iterm getInst] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

set domain [dict create clk {} ring_clk {}]
set gate_ports [dict create]
set gate_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    set gate [gate_of $inst]
    if {$gate eq ""} {
        dict lappend domain $port [list $x $y [list [list $x $y $inst]]]
    } else {
        dict set gate_ports $gate $port
        dict lappend gate_flops $gate [list $x $y $inst]
    }
}
dict for {gate flops} $gate_flops {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        incr sum_x [lindex $flop 0]
        incr sum_y [lindex $flop 1]
    }
    set count [llength $flops]
    dict lappend domain [dict get $gate_ports $gate] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $flops]
}

# ============================================================================
# Chain order
# ============================================================================

# Each domain is cut into strips of equal count from west to east.  A chain
# runs down the west half of its strip and back up the east half, so it
# starts and ends near the pins on the north edge.  Items are single flops
# or the flops of one gate, which keep the direction of the half they lie in.
proc weight_of {items} {
    set total 0
    foreach item $items {
        incr total [llength [lindex $item 2]]
    }
    return $total
}

proc split_by_weight {items share} {
    set sum 0
    set cut 0
    foreach item $items {
        set weight [llength [lindex $item 2]]
        if {$cut > 0 && $sum + $weight / 2.0 > $share} {
            break
        }
        incr sum $weight
        incr cut
    }
    list [lrange $items 0 $cut-1] [lrange $items $cut end]
}

proc flops_in_order {items direction} {
    set order {}
    foreach item [lsort -integer -$direction -index 1 $items] {
        foreach flop [lsort -integer -$direction -index 1 [lindex $item 2]] {
            lappend order [lindex $flop 2]
        }
    }
    return $order
}

proc chains_of {items count} {
    set items  [lsort -integer -index 0 $items]
    set chains {}
    for {set k $count} {$k > 0} {incr k -1} {
        lassign [split_by_weight $items [expr {double([weight_of $items]) / $k}]] strip items
        lassign [split_by_weight $strip [expr {[weight_of $strip] / 2.0}]] west east
        lappend chains [concat [flops_in_order $west decreasing] [flops_in_order $east increasing]]
    }
    return $chains
}

set chains [concat [chains_of [dict get $domain clk] $core_chains] [chains_of [dict get $domain ring_clk] $ring_chains]]

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# A scan output port is tied low in the netlist; its tie cell or port buffer
# goes once nothing else reads it.
proc release_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net   [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} {
            break
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm A]
        set net   [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

set report [open $results/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }
    release_port "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous
    puts $report [format "chain %d  %-8s %5d flops" $index [expr {$index < $core_chains ? "clk" : "ring_clk"}] [llength $chain]]
    incr index
}
close $report

write_db  $results/scan_stitch.odb
write_def $results/scan_stitch.def
