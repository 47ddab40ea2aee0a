# ----------------------------------------------------------------------------
# abstract.tcl   top abstract for chip integration
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/final.odb

# Every layer in use is blocked over the whole die, so the chip meets the
# block only at its signal pins and its supply bumps on M9.
write_abstract_lef -bloat_occupied_layers $results/$::env(TOP_TOP).lef
