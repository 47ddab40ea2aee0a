# ----------------------------------------------------------------------------
# detail_place.tcl   port buffers, timing repair and legal placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/spares.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
improve_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set report $results/detail_place.rpt
report_worst_slack -max -digits 1                                                >  $report
report_tns -max -digits 1                                                        >> $report
report_design_area                                                               >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 30 -format end    >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {fanout} >> $report

write_db  $results/detail_place.odb
write_def $results/detail_place.def
