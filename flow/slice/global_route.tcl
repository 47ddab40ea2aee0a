# ----------------------------------------------------------------------------
# global_route.tcl   global routing and timing repair on its routes
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/cts.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Routes
# ============================================================================

# Signals may use M2 to M6, and the tree's upper nets M4 to M6, next to
# the layer on which it was estimated.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $results/global_route_congestion.rpt \
    -guide_file $results/global_route.guide -verbose

# ============================================================================
# Repair
# ============================================================================

# Cells that the repair adds or moves get their routes when the incremental
# session closes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

write_db  $results/global_route.odb
write_def $results/global_route.def

estimate_parasitics -global_routing
source $flow_dir/timing_report.tcl
stage_report $results/global_route.rpt
