# ----------------------------------------------------------------------------
# route.tcl   detailed routing and antenna check
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/global_route.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Settings that only the router in use has come from its own hook file.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -output_drc           $results/route_drc.rpt \
    -droute_time_limit    $route_time_limit

check_antennas -report_file $results/route_antenna.rpt

write_db  $results/route.odb
write_def $results/route.def
