# ----------------------------------------------------------------------------
# timing_view.tcl   top Liberty view of one corner
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
set corner  $::env(TOP_CORNERS)
read_db $results/final.odb
source $flow_dir/libraries.tcl

# ============================================================================
# Clocks and constraints
# ============================================================================

# The port drivers are left out: the model would count the clock port's
# driver into every arc, and the chip times its own drivers.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
file mkdir $results/views
write_sdc $results/views/timing_view_$corner.sdc

# ============================================================================
# Parasitics
# ============================================================================

read_spef $::env(TOP_VIEW_SPEF)

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name $::env(TOP_TOP)_$corner $results/$::env(TOP_TOP)_$corner.lib
