# ----------------------------------------------------------------------------
# global_place.tcl   timing-driven global placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/pdn.odb
source $flow_dir/libraries.tcl
source $flow_dir/dont_use.tcl
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

write_db  $results/global_place.odb
write_def $results/global_place.def
