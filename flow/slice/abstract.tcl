# ----------------------------------------------------------------------------
# abstract.tcl   slice abstract for the top's floorplan
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/$::env(SLICE_VIEW_SOURCE).odb

# Every layer up to M6 is blocked over the whole slice, so the top crosses
# it on M7 only and meets the supply pins on M6 from above.
write_abstract_lef -bloat_occupied_layers $results/$::env(SLICE_TOP).lef
