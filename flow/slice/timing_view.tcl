# ----------------------------------------------------------------------------
# timing_view.tcl   slice Liberty view of one corner
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
set corner  $::env(SLICE_CORNERS)
read_db $results/$::env(SLICE_VIEW_SOURCE).odb
source $flow_dir/libraries.tcl

# ============================================================================
# Clocks and constraints
# ============================================================================

# A placed slice has ideal clocks and estimated wires.  From the tree on,
# clocks are propagated, and routed wires are extracted.
set view_source $::env(SLICE_VIEW_SOURCE)
set has_tree    [expr {$view_source ni {global_place detail_place}}]
set routed      [expr {$view_source in {route final}}]
if {$has_tree} {
    set ::clock_tree_built 1
}

# The port drivers are left out: the model would count the clock port's
# driver into every arc, and the top times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$has_tree} {
    set_propagated_clock [all_clocks]
}
# The hand-off writes its views into a folder of its own, on the sign-off
# parasitics that its port reports read.
set view_dir [expr {[info exists ::env(SLICE_VIEW_DIR)] ? $::env(SLICE_VIEW_DIR) : $results}]
file mkdir $view_dir/views
write_sdc $view_dir/views/timing_view_$corner.sdc

# ============================================================================
# Parasitics
# ============================================================================

source $platform/setRC.tcl
if {[info exists ::env(SLICE_VIEW_SPEF)]} {
    read_spef $::env(SLICE_VIEW_SPEF)
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name $::env(SLICE_TOP)_$corner $view_dir/$::env(SLICE_TOP)_$corner.lib
