# ----------------------------------------------------------------------------
# timing_report.tcl   stage figures and worst paths by corner
# ----------------------------------------------------------------------------

# Writes the worst and total negative slack of setup and hold at each
# loaded corner, the clock figures, the area and the worst paths.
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

    report_clock_latency -digits 1                                                 >> $file
    report_clock_skew -digits 1                                                    >> $file
    report_design_area                                                             >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end  >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end  >> $file
    report_checks -path_delay max -sort_by_slack -group_path_count 2 -fields {fanout slew cap} \
        -format full_clock_expanded >> $file
    report_checks -path_delay min -sort_by_slack -group_path_count 2 -fields {fanout slew cap} \
        -format full_clock_expanded >> $file
}
