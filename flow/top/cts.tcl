# ----------------------------------------------------------------------------
# cts.tcl   core, interface and ring trees, then timing repair
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/detail_place.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set cell_tag _ASAP7_75t_[dict get $vt_tag [lindex $vt_list 0]]

# Clock wires are estimated at the resistance of M5, where the router puts
# the tree; the platform's default is nearly three times higher.  A hook
# that sets extraction rules for the estimates takes over from both.
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only the router in use has come from its own hook file.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc only_load {net} {
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        error "[$net getName] has [llength $loads] loads, one expected"
    }
    lindex $loads 0
}

# ============================================================================
# Tree roots
# ============================================================================

# Each tree starts at the scan clock mux that the functional clock enters:
# the front-end macro's clock output for the core tree, the ring_clk port
# for the ring tree.
set frontend [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rf_frontend"} continue
    set inst
}] 0]
set core_mux  [[only_load [[$frontend findITerm clk_out] getNet]] getInst]
set ring_mux  [[only_load [[$block findBTerm ring_clk] getNet]] getInst]
set core_root [output_net $core_mux]
set ring_root [output_net $ring_mux]

# ============================================================================
# Interface branch
# ============================================================================

# The capture and gain registers hang on one buffer beside the macro pins,
# fed straight from the core mux.  Its insertion at SS must stay within
# 90 ps for hold on the sample pins, so mux and buffer take the fastest
# threshold, and the branch is kept out of the tree, which would otherwise
# delay it to the main branch's insertion.
set interface_net ""
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match u_fe_capture.* [$inst getName]] || $clock_pin eq "NULL"} {
        continue
    }
    if {$interface_net ne "" && [$clock_pin getNet] ne $interface_net} {
        error "capture registers are clocked from more than one net"
    }
    set interface_net [$clock_pin getNet]
}
set interface_root [[driver_of $interface_net] getInst]
foreach iterm [$interface_net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ![string match u_fe_capture.* $owner]} {
        error "interface branch also clocks $owner"
    }
}

set interface_tag _ASAP7_75t_[dict get $vt_tag $interface_vt]
$core_mux       swapMaster [$db findMaster [regsub {_ASAP7_75t_\w+$} [[$core_mux getMaster] getName] $interface_tag]]
$interface_root swapMaster [$db findMaster $interface_buffer$interface_tag]

set interface_input [$interface_root findITerm A]
$interface_input disconnect

# ============================================================================
# Forwarded clocks
# ============================================================================

# link_clk and mark_clk leave through a buffer on the core root net.  They
# are taken off it for the tree and hung on the main branch afterwards.
proc forwarding_buffer {port_name root} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    while {1} {
        set inst  [[driver_of $net] getInst]
        set input [$inst findITerm A]
        if {[$input getNet] eq $root} {
            return $inst
        }
        set net [$input getNet]
    }
}

set forwarded {}
foreach port {link_clk mark_clk} {
    set buffer [forwarding_buffer $port $core_root]
    [$buffer findITerm A] disconnect
    lappend forwarded $port $buffer
}

# ============================================================================
# Trees
# ============================================================================

# The slices' Liberty views give the insertion of their own trees
# (max_clock_tree_path on clk and ring_clk), and the builder hangs each
# slice pin that much ahead of the top's registers.  The main branch is
# thus balanced against the slices' registers without set_clock_latency on
# the pins, which the builder would not read.
clock_tree_synthesis \
    -root_buf  $clock_root_buffer$cell_tag \
    -buf_list  [lmap cell $clock_buffers {string cat $cell $cell_tag}] \
    -max_skew  $clock_max_skew \
    -clk_nets  [list [$core_root getName] [$ring_root getName] [[$block findNet scan_clk] getName]]
report_cts -out_file $results/cts_tree.rpt

$interface_input connect $core_root
set_dont_touch [list [$core_mux getName] [$interface_root getName]]
set_dont_touch [list [$interface_net getName]]

# The nets into a slice's clk and ring_clk pins, which stand 96 nm apart,
# keep the default rule: at double spacing both leave no track between
# the pins, and global routing overflows there.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acq_slice"} {
        continue
    }
    foreach pin {clk ring_clk} {
        [[$inst findITerm $pin] getNet] setNonDefaultRule NULL
    }
}

# ============================================================================
# Clock arrivals
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $flow_dir/timing_report.tcl

# ============================================================================
# Forwarded clock taps
# ============================================================================

# Each forwarding buffer is tried on every net of the main branch within
# reach and stays on the one that brings its port nearest the mean arrival
# at the top's registers at SS, against which the link and time-mark
# budgets are set, wire priced in.
set slow_corner [lindex $lib_corners 0]
set core_mean   [mean_clock_arrival clk_core $slow_corner]

proc tree_nets {root} {
    set found [list $root]
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        lappend found {*}[tree_nets [output_net $inst]]
    }
    return $found
}

# Midway between early and late, as the mean arrival is taken.
proc port_arrival {port corner} {
    lassign [dict get [clock_arrival [get_ports $port] $corner] $port] early late
    expr {($early + $late) / 2}
}

set main_nets [tree_nets $core_root]
set report [open $results/forwarded_clocks.rpt w]
puts $report [format "%-10s %10s %10s  %s" port arrival mean tap]
foreach {port buffer} $forwarded {
    lassign [$buffer getLocation] buffer_x buffer_y
    set input [$buffer findITerm A]
    set best_gap ""
    foreach net $main_nets {
        set driver [driver_of $net]
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu)}]
        if {$distance > $forward_tap_reach} {
            continue
        }
        $input connect $net
        estimate_parasitics -placement
        set gap [expr {abs([port_arrival $port $slow_corner] - $core_mean) + $forward_wire_cost * $distance}]
        if {$best_gap eq "" || $gap < $best_gap} {
            set best     $net
            set best_gap $gap
        }
        $input disconnect
    }
    if {$best_gap eq ""} {
        error "no net of the main branch within $forward_tap_reach um of [$buffer getName]"
    }
    $input connect $best
    estimate_parasitics -placement
    puts $report [format "%-10s %10.1f %10.1f  %s" $port [port_arrival $port $slow_corner] $core_mean [$best getName]]
}

# A port that its best tap still leaves early gets clock buffers ahead of
# its forwarding buffer, one at a time, while each brings it nearer the
# mean.  The tree ends short of the north edge, so the time mark's port
# was some 50 ps early at SS with its tap alone.
foreach {port buffer} $forwarded {
    lassign [$buffer getLocation] buffer_x buffer_y
    set location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
    set added 0
    while {1} {
        set gap [expr {abs($core_mean - [port_arrival $port $slow_corner])}]
        set delay [insert_buffer -buffer_cell $forward_buffer$cell_tag \
            -load_pins [list [$buffer getName]/A] -location $location \
            -buffer_name forward_delay -net_name forward_delay]
        set delay [$block findInst [get_full_name $delay]]
        estimate_parasitics -placement
        if {abs($core_mean - [port_arrival $port $slow_corner]) >= $gap} {
            set input  [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $input
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        incr added
    }
    puts $report [format "%-10s %10.1f %10.1f  %d delay buffers" $port [port_arrival $port $slow_corner] \
        $core_mean $added]
}
close $report

# ============================================================================
# Capture padding
# ============================================================================

# The capture registers launch on the interface branch some 450 ps at SS
# ahead of the main branch's registers that take the samples: the AGC, the
# epoch timer and the broadcast's first stage.  Each capture register's
# output gets one chain of delay cells at the register, shared by all its
# loads, until hold is met at both corners or setup would lose its margin.
# Hold repair then only trims single paths.
proc slack_from {inst delay corner} {
    set path [lindex [find_timing_paths -from [get_cells [$inst getName]] -path_delay $delay \
        -corner $corner -sort_by_slack -group_path_count 1] 0]
    expr {$path eq "" ? 1e9 : [get_property $path slack]}
}

proc least_slack_from {inst delay} {
    tcl::mathfunc::min {*}[lmap corner $::lib_corners { slack_from $inst $delay $corner }]
}

set delay_tag  _ASAP7_75t_[dict get $vt_tag $delay_cell_vt]
set padding [dict create]
foreach iterm [$interface_net getITerms] {
    set flop [$iterm getInst]
    set data [$flop findITerm D]
    if {[$iterm isOutputSignal] || $data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    set sources [get_fanin -to [get_pins [$flop getName]/D] -startpoints_only -flat -only_cells]
    if {[get_cells [$frontend getName]] ni $sources} {
        continue
    }
    set net   [output_net $flop]
    set cells 0
    set step  0.0
    lassign [$flop getLocation] flop_x flop_y
    while {[least_slack_from $flop min] < $hold_margin} {
        set before [least_slack_from $flop max]
        if {$before - $step < $setup_margin} {
            break
        }
        insert_buffer -buffer_cell $delay_cell$delay_tag -net [$net getName] \
            -location [list [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}]] \
            -buffer_name capture_delay -net_name capture_delay
        estimate_parasitics -placement
        set step [expr {$before - [least_slack_from $flop max]}]
        incr cells
    }
    dict set padding [$flop getName] $cells
}

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair pads what the capture padding leaves, the short paths into
# the AGC and the epoch timer, and the shift path from the last capture
# register into its lockup latch.  It may use the kit's delay cells of the
# fastest threshold, which the placement stages bar: their delay grows from
# FF to SS about as much as the clock tree's, so padding for hold at FF
# costs little setup at SS.
unset_dont_use [get_lib_cells -quiet HB*xp67$delay_tag]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

detailed_placement
check_placement -verbose

write_db  $results/cts.odb
write_def $results/cts.def

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
stage_report $results/cts.rpt

set channel [open $results/cts.rpt a]
puts $channel [format "%-20s %d" hold_buffers [llength [get_cells -quiet hold*]]]
puts $channel [format "%-20s %d" clock_buffers [llength [get_cells -quiet clkbuf*]]]
dict for {flop cells} $padding {
    puts $channel [format "%-20s %d %s" capture_delay $cells $flop]
}
close $channel
