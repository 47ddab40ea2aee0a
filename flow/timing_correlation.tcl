# ----------------------------------------------------------------------------
# timing_correlation.tcl   endpoint slacks of a final level for correlation
# ----------------------------------------------------------------------------

set level    $::env(CORRELATION_LEVEL)
set mode     $::env(CORRELATION_MODE)
set flow_dir [file normalize [file dirname [info script]]/$level]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# ============================================================================
# Final database, views and constraints, as the final stage reads them
# ============================================================================

read_db $::env(CORRELATION_DB)
source $flow_dir/libraries.tcl

# The flow's own mode names none and leaves the test controls free.  A
# sign-off mode is named to the SDC as the sign-off command names it.
if {$mode ne "flow"} {
    set ::env(SIGNOFF_MODE) $mode
}
# The SDC is read before the parasitics, as in the final stage, so the port
# budgets count from the register that the stage itself picks.
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set hooks [string toupper $level]_HOOKS
if {[info exists ::env($hooks)]} {
    source $::env($hooks)
}

# ============================================================================
# Parasitics, one file for each corner
# ============================================================================

foreach corner $lib_corners {
    set variable CORRELATION_SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "no readable parasitics for corner $corner ($variable)"
    }
    read_spef -corner $corner $::env($variable)
}

# ============================================================================
# Slack of every endpoint
# ============================================================================

# One line for each endpoint and check, in the fields that the sign-off
# command's own endpoint list has: corner, delay, check, slack in ps,
# endpoint and startpoint.
set channel [open $::env(CORRELATION_REPORT) w]
puts $channel "# timing_correlation level $level mode $mode"
foreach corner $lib_corners {
    foreach delay {max min} {
        set count 0
        foreach end [find_timing_paths -path_delay $delay -corner $corner \
                         -group_path_count 10000000 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                continue
            }
            puts $channel [join [list slack $corner $delay [$end check_role] \
                [format %.3f $slack] \
                [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]] \t]
            incr count
        }
        puts $channel [join [list endpoints $corner $delay $count] \t]
    }
}
puts $channel end
close $channel
