# ----------------------------------------------------------------------------
# sdc_readback.tcl   worst slack of a netlist under one SDC
# ----------------------------------------------------------------------------

set_thread_count $::env(READBACK_THREADS)

foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)
read_spef $::env(READBACK_SPEF)

# The sign-off procedures that an SDC of the project sources need a built
# tree; a written SDC sources nothing.
set ::clock_tree_built 1
if {[info exists ::env(READBACK_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(READBACK_MODE)
}
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Worst slack
# ============================================================================

# The first path of each group is its worst; the least of them is the
# block's worst slack.
set report [open $::env(READBACK_REPORT) w]
foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    puts $report [format "%s %.2f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
                      [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
close $report
