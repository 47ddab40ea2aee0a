# ----------------------------------------------------------------------------
# scan_stitch.tcl   top segments of the scan chains by placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Clock domains
# ============================================================================

# The cells on a register's clock path up to its root, traced back through
# buffers and clock gates.  Both tree roots are scan clock muxes, and the
# interface branch hangs below the core one by its own buffer.
proc clock_path {net} {
    set path {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend path [$inst getName]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

set roots [dict create \
    u_clock_reset.u_core_clock_mux.u_mux core \
    u_clock_reset.u_ring_clock_mux.u_mux ring]
set domain [dict create core {} ring {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set path [clock_path [[$inst findITerm CLK] getNet]]
    set root [lindex $path end]
    if {![dict exists $roots $root]} {
        error "scan flop [$inst getName] is clocked from '$root'"
    }
    set side_branch [expr {[llength $path] > 1}]
    lassign [$inst getLocation] x y
    dict lappend domain [dict get $roots $root] [list $x $y $inst $side_branch]
}

# ============================================================================
# Segment order
# ============================================================================

# Each domain is cut into strips of equal count from west to east.  A
# segment runs out along its strip's longer side through every second flop
# and back through the others, so it ends near where it starts.  Flops on a
# side branch, which is clocked early, close their segment, so that one
# shift path alone, the one into the lockup latch, runs from an early to a
# late branch.
proc segments_of {flops count} {
    set flops    [lsort -integer -index 0 $flops]
    set total    [llength $flops]
    set segments {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set xs    [lmap flop $strip { lindex $flop 0 }]
        set ys    [lmap flop $strip { lindex $flop 1 }]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set strip [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $strip]
        set out   {}
        set back  {}
        foreach {first second} $strip {
            lappend out $first
            if {$second ne ""} {
                set back [linsert $back 0 $second]
            }
        }
        set ordered [lsort -integer -index 3 [concat $out $back]]
        lappend segments [lmap flop $ordered { lindex $flop 2 }]
    }
    return $segments
}

set segments [concat \
    [segments_of [dict get $domain core] $core_chains] \
    [segments_of [dict get $domain ring] $ring_chains]]

# ============================================================================
# Stitching
# ============================================================================

# The slice pin that a scan input reaches, through the buffers that
# placement may have put on the way.
proc slice_pin_of {net pin_name} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "acq_slice"} {
                if {[[$iterm getMTerm] getName] eq $pin_name} {
                    return $iterm
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    error "$pin_name reaches no slice"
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

# Chain k enters at scan_in[k], which the netlist joins straight to the
# first slice, runs through the top's segment and then on into the slices
# as before.  A lockup latch on the last flop's tree closes each segment,
# so that a slice on a later branch of the tree still takes the old bit.
# The latch stands at the slice pin, because it launches on the falling
# edge and leaves only half a period for the wire to the slice.  It hangs
# on the tree's root net, never on the interface branch, which must clock
# the capture registers alone; hold repair pads the path into it.
set report [open $results/scan_chains.rpt w]
set index 0
foreach segment $segments {
    set port_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set slice_pin [slice_pin_of $port_net "scan_in\[$index\]"]
    set previous  [$slice_pin getNet]
    $slice_pin disconnect

    foreach flop $segment {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    set last   [lindex $segment end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$index]
    [$lockup findITerm D]   connect $previous
    set root [lindex [clock_path [[$last findITerm CLK] getNet]] end]
    [$lockup findITerm CLK] connect [[[$block findInst $root] findITerm Y] getNet]
    set lockup_net [odb::dbNet_create $block scan_lockup_out_$index]
    [$lockup findITerm Q] connect $lockup_net
    $slice_pin connect $lockup_net
    lassign [$slice_pin getAvgXY] -> pin_x pin_y
    $lockup setLocation $pin_x $pin_y
    $lockup setPlacementStatus PLACED
    $lockup setDoNotTouch 1

    puts $report [format "chain %d  %-4s %4d flops  lockup %s to %s" $index \
        [expr {$index < $core_chains ? "core" : "ring"}] [llength $segment] \
        [$lockup getName] [[$slice_pin getInst] getName]]
    incr index
}

# Each slice's scan_out gets a lockup latch too, on the net that clocks the
# slice's own chain, so that the next slice or the scan_out port, whose
# tree may run later, still takes the old bit.  The latch stands at the
# next slice's scan_in or at the port, because the path out of the latch
# has half a cycle and the path into it a whole one.
proc chain_load_location {net skip} {
    foreach iterm [$net getITerms] {
        if {$iterm ne $skip && [$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "scan chain net [$net getName] has no load"
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acq_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
    set clock_pin [expr {$index < $core_chains ? "clk" : "ring_clk"}]
    foreach slice_name $slices {
        set slice      [$block findInst $slice_name]
        set slice_pin  [$slice findITerm "scan_out\[$index\]"]
        set chain_net  [$slice_pin getNet]
        set lockup     [odb::dbInst_create $block [$db findMaster $lockup_master] \
                            scan_lockup_${slice_name}_$index]
        set slice_net  [odb::dbNet_create $block ${slice_name}_scan_out_$index]
        $slice_pin disconnect
        $slice_pin connect $slice_net
        [$lockup findITerm D]   connect $slice_net
        [$lockup findITerm Q]   connect $chain_net
        [$lockup findITerm CLK] connect [[$slice findITerm $clock_pin] getNet]
        lassign [chain_load_location $chain_net [$lockup findITerm Q]] pin_x pin_y
        $lockup setLocation $pin_x $pin_y
        $lockup setPlacementStatus PLACED
        $lockup setDoNotTouch 1
        puts $report [format "chain %d  lockup %s after %s" $index [$lockup getName] $slice_name]
    }
}
close $report

# The latches take their supply by the grid's own connection rules.
global_connect

write_db  $results/scan_stitch.odb
write_def $results/scan_stitch.def
