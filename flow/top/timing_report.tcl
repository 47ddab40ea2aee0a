# ----------------------------------------------------------------------------
# timing_report.tcl   stage figures, clock branches and worst paths
# ----------------------------------------------------------------------------

# Early and late arrival of each clock's rising edge at a pin or port, at
# one corner, as {clock {early late}}.
proc clock_arrival {object corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 2 $object}
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [list $early $late]
    }
    return $found
}

# Smallest, mean and largest late arrival of a clock over a set of pins.
proc arrival_spread {pins clock corner} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {[dict exists $arrival $clock]} {
            lappend values [lindex [dict get $arrival $clock] 1]
        }
    }
    if {![llength $values]} {
        return {- - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Clock pins of the top's own registers on one tree, the slices left out.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Late arrival of both trees at the interface registers, the top's other
# registers, the slices' clock pins and the forwarded clock ports.  The
# latency table after it adds the slices' own insertion from their views.
proc clock_report {file} {
    set interface [get_pins -quiet -of_objects [get_cells -quiet u_fe_capture.*] -filter "name == CLK"]
    set main {}
    foreach pin [register_clock_pins clk_core] {
        if {$pin ni $interface} {
            lappend main $pin
        }
    }

    set channel [open $file a]
    puts $channel ""
    puts $channel [format "%-8s %-22s %10s %10s %10s" corner "late arrival" min_ps mean_ps max_ps]
    foreach corner $::lib_corners {
        set rows [list \
            "interface registers" clk_core $interface \
            "main registers"      clk_core $main \
            "slice clk pins"      clk_core [get_pins -quiet u_slice*/clk] \
            "ring registers"      clk_ring [register_clock_pins clk_ring] \
            "slice ring_clk pins" clk_ring [get_pins -quiet u_slice*/ring_clk] \
            "link_clk port"       link_clk [get_ports -quiet link_clk] \
            "mark_clk port"       mark_clk [get_ports -quiet mark_clk]]
        foreach {label clock pins} $rows {
            set values [lmap value [arrival_spread $pins $clock $corner] { format_value $value }]
            puts $channel [format "%-8s %-22s %10s %10s %10s" $corner $label {*}$values]
        }
    }
    puts $channel ""
    close $channel

    foreach corner $::lib_corners {
        report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $file
    }
}

proc format_value {value} {
    expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# Worst and total negative slack of setup and hold at each loaded corner,
# then the clock figures, the area and the worst paths.
proc stage_report {file} {
    set channel [open $file w]
    puts $channel [format "%-8s %-6s %10s %12s %10s" corner check wns_ps tns_ps failing]
    foreach corner $::lib_corners {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -corner $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner \
                -group_path_count 1 -sort_by_slack] 0] slack]
            set total 0.0
            foreach path $paths {
                set total [expr {$total + [get_property $path slack]}]
            }
            puts $channel [format "%-8s %-6s %10.1f %12.1f %10d" $corner $check $worst $total [llength $paths]]
        }
    }
    close $channel

    clock_report $file
    report_design_area                                                             >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end  >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end  >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 2 -fields {fanout slew cap} \
        -format full_clock_expanded >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 2 -fields {fanout slew cap} \
        -format full_clock_expanded >> $file
    foreach corner $::lib_corners {
        report_checks -path_delay min -corner $corner -through [get_pins u_frontend/sample*] \
            -fields {fanout slew cap} -format full_clock_expanded >> $file
        report_checks -path_delay max -corner $corner -to [get_pins u_frontend/gain*] \
            -fields {fanout slew cap} -format full_clock_expanded >> $file
    }
}
