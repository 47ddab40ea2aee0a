# ----------------------------------------------------------------------------
# interface_timing.tcl   port timing of a routed block
# ----------------------------------------------------------------------------

set level    $::env(INTERFACE_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/$level]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(INTERFACE_DB)
source $flow_dir/libraries.tcl

# ============================================================================
# Constraints
# ============================================================================

# Clocks, exceptions, derates, case analysis and loads come from the
# block's SDC.  Its port drivers and port budgets are left out, and each
# port is timed from zero against every clock that enters or leaves at a
# port, so the figures are those a Liberty view of the block stands for.
set ::clock_tree_built 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {}
}
read_sdc $::env(INTERFACE_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]
if {![file readable $::env(INTERFACE_SPEF)]} {
    error "missing parasitics $::env(INTERFACE_SPEF)"
}
read_spef $::env(INTERFACE_SPEF)

# ============================================================================
# Clocks at ports
# ============================================================================

set port_clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_ports -quiet [get_full_name $source]] ne ""} {
            dict set port_clocks [get_name $clock] [get_full_name $source]
        }
    }
}

set data_inputs  {}
set data_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in [dict values $port_clocks]} continue
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}

# ============================================================================
# Worst path of each port and clock
# ============================================================================

# Figures are in ps, against the clock's edge at its own port, with the
# derates and pessimism removal but without clock uncertainty.  Paths under
# a max or min delay exception are left out, since no clock relates them.
proc picoseconds {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

proc launch_time {end} {
    set clock [get_name [$end startpoint_clock]]
    set edge  [expr {[string match "* v *" [[$end path] tag]] ? "fall" : "rise"}]
    list $edge [[sta::find_clock $clock] time $edge]
}

# Clocks of one period are taken as related.  The asynchronous pairs of
# equal period (ring and scan) are kept apart by the SDC's clock groups.
proc related {first second} {
    expr {abs([get_property [get_clocks $first] period] - [get_property [get_clocks $second] period]) < 1e-3}
}

proc port_figures {port clock} {
    set input [expr {[get_property $port direction] eq "input"}]
    set found {}
    foreach side {max min} {
        if {$input} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 50 -endpoint_path_count 1]
        }
        foreach end $ends {
            if {[$end is_path_delay]} continue
            set arrival [$end data_arrival_time]
            set capture [$end target_clk_arrival]
            set edge    [$end target_clk_time]
            # The timer gives the reconvergence credit of a hold check with
            # a negative sign, so its size is taken for both checks.
            set crpr    [expr {abs([$end check_crpr])}]
            set margin  [$end margin]
            if {$input} {
                if {![related $clock [get_name [$end target_clk]]]} continue
                set direction rise
                if {$side eq "max"} {
                    set kind  setup
                    set value [expr {$edge - ($capture + $crpr - $margin - $arrival)}]
                } else {
                    set kind  hold
                    set value [expr {-$edge - ($arrival - ($capture - $crpr + $margin))}]
                }
            } else {
                if {![related $clock [get_name [$end startpoint_clock]]]} continue
                lassign [launch_time $end] direction launch
                set latency [expr {$capture - $edge}]
                if {$side eq "max"} {
                    set kind  output_max
                    set value [expr {$arrival - $launch - ($latency + $crpr)}]
                } else {
                    set kind  output_min
                    set value [expr {$arrival - $launch - ($latency - $crpr)}]
                }
            }
            set key [list $kind $direction]
            set worse [expr {$kind eq "output_min" ? "min" : "max"}]
            if {![dict exists $found $key] || $value == [tcl::mathfunc::$worse $value [dict get $found $key]]} {
                dict set found $key $value
            }
        }
    }
    return $found
}

set report [open $::env(INTERFACE_REPORT) w]
puts $report "# port clock_port kind edge ps"
dict for {clock clock_port} $port_clocks {
    set_input_delay  0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $data_outputs
    foreach port [concat $data_inputs $data_outputs] {
        dict for {key value} [port_figures $port $clock] {
            lassign $key kind direction
            puts $report [format "%-24s %-12s %-10s %-4s %10s" [get_full_name $port] $clock_port $kind $direction [picoseconds $value]]
        }
    }
    unset_input_delay  -clock $clock $data_inputs
    unset_output_delay -clock $clock $data_outputs
}
close $report
