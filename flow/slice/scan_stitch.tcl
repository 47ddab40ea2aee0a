# ----------------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/global_place.odb

set block [ord::get_db_block]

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

set domain [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    lassign [$inst getLocation] x y
    dict lappend domain $port [list $x $y $inst]
}

# ============================================================================
# Chain order
# ============================================================================

# Each domain is cut into strips of equal count from west to east.  A chain
# runs down the west half of its strip and back up the east half, so it
# starts and ends near the pins on the north edge.
proc chains_of {flops count} {
    set flops  [lsort -integer -index 0 $flops]
    set total  [llength $flops]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set up    [lsort -integer -increasing -index 1 [lrange $strip $half end]]
        lappend chains [lmap flop [concat $down $up] {lindex $flop 2}]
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
