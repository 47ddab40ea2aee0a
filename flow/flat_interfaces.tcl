# ----------------------------------------------------------------------------
# flat_interfaces.tcl   interface figures of one flat mode and corner
# ----------------------------------------------------------------------------

set interface_report [open $results/interfaces_${mode}_$corner.rpt w]
set interface_paths  [open $results/interfaces_${mode}_${corner}_paths.txt w]
puts $interface_report "flat_interfaces mode $mode corner $corner"

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc figure {values {pick min}} {
    expr {[llength $values] ? [format %.2f [tcl::mathfunc::$pick {*}$values]] : "none"}
}

# Path ends of one search, the worst one to each endpoint.  A search with
# an empty list would find every path, so it finds none.
proc interface_ends {search delay} {
    foreach {option objects} $search {
        if {![llength $objects]} {
            return {}
        }
    }
    set found {}
    foreach end [find_timing_paths {*}$search -path_delay $delay \
                     -group_path_count $::all_paths -endpoint_path_count 1] {
        if {[string is double -strict [get_property $end slack]]} {
            lappend found $end
        }
    }
    return $found
}

# Capture clock arrival of each end, less its edge.
proc capture_clock {ends} {
    lmap end $ends {ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]}
}

# Slice instance of a path, at its endpoint or else at its startpoint.
proc path_slice {end} {
    set slice_names [lmap instance $::slices {get_full_name $instance}]
    foreach side {endpoint startpoint} {
        set head [lindex [split [get_full_name [get_property $end $side]] /] 0]
        if {$head in $slice_names} {
            return $head
        }
    }
    return top
}

# The worst path of one row and check, in full.
proc write_worst {section row check ends} {
    if {![llength $ends]} {
        return
    }
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    set worst  [lindex $ranked 0 1]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    puts $::interface_paths [format "=== %s %s %s %s, slack %.2f ps" \
        $::mode $section $row $check [get_property $worst slack]]
    with_output_to_variable text {
        report_checks -path_delay $delay -from [get_property $worst startpoint] \
            -to [get_property $worst endpoint] -format full_clock_expanded \
            -fields {fanout slew cap} -digits 2
    }
    puts $::interface_paths $text
}

# One row: setup and hold slack, endpoints, and any further fields.
proc write_row {section row setup_ends hold_ends {fields {}}} {
    set slacks {}
    foreach ends [list $setup_ends $hold_ends] {
        lappend slacks [figure [lmap end $ends {get_property $end slack}]]
    }
    puts $::interface_report [join [concat $section $row \
        setup_ps [lindex $slacks 0] hold_ps [lindex $slacks 1] \
        endpoints [llength $setup_ends] $fields]]
    write_worst $section $row setup $setup_ends
    write_worst $section $row hold $hold_ends
}

# Rows per slice from one search, sorted by the slice that each path enters
# or leaves.
proc write_slice_rows {section suffix search} {
    set split {}
    foreach delay {max min} {
        foreach end [interface_ends $search $delay] {
            dict lappend split [path_slice $end] $delay $end
        }
    }
    foreach instance $::slices {
        set name [get_full_name $instance]
        set ends [expr {[dict exists $split $name] ? [dict get $split $name] : {}}]
        set setup_ends {}
        set hold_ends  {}
        foreach {delay end} $ends {
            lappend [expr {$delay eq "max" ? "setup_ends" : "hold_ends"}] $end
        }
        write_row $section $name$suffix $setup_ends $hold_ends
    }
}

# ============================================================================
# Front-end macro pins
# ============================================================================

set macro         [get_cells -filter "ref_name == rf_frontend" *]
set sample_pins   {}
set gain_pins     {}
foreach pin [get_pins -of_objects $macro] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
        lappend gain_pins $pin
    } elseif {$direction eq "output" && ![get_property $pin is_clock]} {
        lappend sample_pins $pin
    }
}

# samples into the capture registers
set setup_ends [interface_ends [list -through $sample_pins] max]
set hold_ends  [interface_ends [list -through $sample_pins] min]
write_row frontend samples $setup_ends $hold_ends [list \
    latest_ps   [figure [lmap end $setup_ends {ps [$end data_arrival_time]}] max] \
    earliest_ps [figure [lmap end $hold_ends {ps [$end data_arrival_time]}] min] \
    clock_early_ps [figure [capture_clock $setup_ends] min] \
    clock_late_ps  [figure [capture_clock $hold_ends] max]]

# gain word into the macro, launched on the interface branch
set setup_ends [interface_ends [list -to $gain_pins] max]
set hold_ends  [interface_ends [list -to $gain_pins] min]
set launch_early {}
set launch_late  {}
foreach end $setup_ends {
    set register [[get_property $end startpoint] instance]
    foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
        set vertex [lindex [$pin vertices] 0]
        lappend launch_early [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
        lappend launch_late  [ps [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    }
}
write_row frontend gain $setup_ends $hold_ends [list \
    latest_ps   [figure [lmap end $setup_ends {ps [$end data_arrival_time]}] max] \
    earliest_ps [figure [lmap end $hold_ends {ps [$end data_arrival_time]}] min] \
    clock_early_ps [figure $launch_early min] \
    clock_late_ps  [figure $launch_late max]]

# ============================================================================
# Broadcast, merge and ring inside the block
# ============================================================================

write_slice_rows broadcast "" [list -through [slice_pins bc_*]]
write_slice_rows merge     "" [list -through [slice_pins rpt_*]]

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
write_row ring ring_in [interface_ends [list -from $ring_inputs] max] \
    [interface_ends [list -from $ring_inputs] min]
write_slice_rows ring "" [list -through [slice_pins {ring_in_* ring_rst_n}]]
write_row ring ring_out [interface_ends [list -to $ring_outputs] max] \
    [interface_ends [list -to $ring_outputs] min]

# ============================================================================
# Scan hops between the levels
# ============================================================================

if {$mode eq "shift"} {
    set scan_inputs  [get_ports {scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    write_row scan scan_in [interface_ends [list -from $scan_inputs] max] \
        [interface_ends [list -from $scan_inputs] min]
    write_slice_rows scan _in  [list -through [slice_pins {scan_in[*]}]]
    write_slice_rows scan _out [list -through [slice_pins {scan_out[*]}]]
    write_row scan scan_out [interface_ends [list -to $scan_outputs] max] \
        [interface_ends [list -to $scan_outputs] min]
}

# ============================================================================
# Slice port groups against their budgets
# ============================================================================

# Budgets of the slice's own constraints, by mode, as
# {group patterns direction budget_ps}.
set slice_budgets [dict create \
    func {
        core_in   {rst_n bc_* rpt_ready}                          input  300
        core_out  {rpt_valid rpt_data[*]}                         output 500
        chain_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                   scan_in[4] scan_in[5] scan_in[6]}              input  300
        chain_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                   scan_out[4] scan_out[5] scan_out[6]}           output 500
        ring_in   {ring_rst_n ring_in_* scan_in[7]}               input  6000
        ring_out  {ring_out_* scan_out[7]}                        output 6000
    } \
    shift {
        chain_in  {scan_in[*]}                                    input  6000
        chain_out {scan_out[*]}                                   output 4000
        data_in   {rst_n bc_* rpt_ready ring_rst_n ring_in_*}     input  5000
        data_out  {rpt_valid rpt_data[*] ring_out_*}              output 5000
    }]

foreach {group patterns direction budget} [dict get $slice_budgets $mode] {
    set pins {}
    foreach instance $slices {
        lappend pins {*}[instance_pins $instance $patterns $direction]
    }
    write_row slice_ports $group [interface_ends [list -through $pins] max] \
        [interface_ends [list -through $pins] min] [list budget_ps $budget]
}

# ============================================================================
# Link and time mark against the forwarded clocks
# ============================================================================

# First against the mean arrival of the core clock, as constrained, and then
# with the same budgets moved onto link_clk and mark_clk, which is how the
# neighbours see the ports.  Each row is {ports direction clock budget_ps}.
set forwarded_ports [dict create \
    trk_out   [list [get_ports {trk_valid trk_data[*]}] output link_clk 380] \
    trk_ready [list [get_ports trk_ready]               input  link_clk 380] \
    tmark     [list [get_ports tmark]                   input  mark_clk 480]]

set sdc_slacks {}
dict for {row entry} $forwarded_ports {
    lassign $entry ports direction
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        dict set sdc_slacks $row $delay \
            [figure [lmap end [interface_ends [list $option $ports] $delay] {get_property $end slack}]]
    }
}

# In shift the forwarded clocks follow the scan clock and the ports are idle.
set functional [expr {[llength [get_clocks -quiet clk_core]] > 0}]
if {$functional} {
    set period [get_property [get_clocks clk_core] period]
    dict for {row entry} $forwarded_ports {
        lassign $entry ports direction clock budget
        if {$direction eq "input"} {
            set_input_delay  -clock $clock -max $budget $ports
            set_input_delay  -clock $clock -min 0 $ports
        } else {
            set_output_delay -clock $clock -max $budget $ports
            set_output_delay -clock $clock -min 0 $ports
        }
    }
}

dict for {row entry} $forwarded_ports {
    lassign $entry ports direction clock budget
    set fields [list budget_ps $budget \
        sdc_setup_ps [dict get $sdc_slacks $row max] sdc_hold_ps [dict get $sdc_slacks $row min]]
    if {!$functional} {
        puts $interface_report [join [concat link $row setup_ps none hold_ps none endpoints 0 $fields]]
        continue
    }

    set option     [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup_ends [interface_ends [list $option $ports] max]
    set hold_ends  [interface_ends [list $option $ports] min]

    # Outputs give their window after the forwarded edge at the port, and
    # inputs the setup and hold that they need there.  The window takes the
    # reconvergence credit, so it meets the same limits as the slack.
    if {$direction eq "output"} {
        set valid  [lmap end $setup_ends {ps [expr {[$end data_arrival_time] - [$end target_clk_arrival]
                                                     - abs([$end crpr]) + [$end target_clk_time]}]}]
        set change [lmap end $hold_ends {ps [expr {[$end data_arrival_time] - [$end target_clk_arrival]
                                                    + abs([$end crpr]) + [$end target_clk_time]}]}]
        lappend fields valid_ps [figure $valid max] change_ps [figure $change min] \
            clock_early_ps [figure [capture_clock $setup_ends] min] \
            clock_late_ps [figure [capture_clock $hold_ends] max]
    } else {
        set setup [lmap end $setup_ends {expr {$period - $budget - [get_property $end slack]}}]
        set hold  [lmap end $hold_ends {expr {-[get_property $end slack]}}]
        lappend fields port_setup_ps [figure $setup max] port_hold_ps [figure $hold max]
    }
    write_row link $row $setup_ends $hold_ends $fields
}

puts $interface_report "end"
close $interface_report
close $interface_paths
