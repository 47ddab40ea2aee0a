# ----------------------------------------------------------------------------
# global_route.tcl   global routing and timing repair on its routes
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/cts.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Settings that only the router in use has come from its own hook file.
if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
}

# ============================================================================
# Routes
# ============================================================================

# Signals use M2 to M7 and the tree's upper nets M4 to M7.  M8 and M9 carry
# only the supply.  The slices' abstracts close M1 to M6 over their whole
# area, so the top crosses them on M7 alone, and the keep-out's blockages
# leave only the macro's own pins their corridors on M4.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $results/global_route_congestion.rpt \
    -guide_file $results/global_route.guide -verbose

# ============================================================================
# Repair
# ============================================================================

# Cells that the repair adds or moves get their routes when the incremental
# session closes.  Hold repair may use the kit's delay cells.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells -quiet HB*xp67_ASAP7_75t_[dict get $vt_tag $delay_cell_vt]]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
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

set channel [open $results/global_route.rpt a]
puts $channel [format "%-20s %d" hold_buffers [llength [get_cells -quiet hold*]]]
close $channel
