# ----------------------------------------------------------------------------
# final.tcl   fillers, extraction and the final database
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/eco.odb
source $flow_dir/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ============================================================================
# Fillers
# ============================================================================

# Plain fillers only, of every threshold so that each gap matches its
# neighbours' implant; decaps placed after routing can break spacing to
# the wires.
set fillers {}
foreach vt $vt_list {
    foreach cell $filler_cells {
        lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Final database
# ============================================================================

# Written before extraction, which drops the router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */FILLER*}] $results/final.v

# ============================================================================
# Extraction and reports
# ============================================================================

# The kit has one set of extraction rules, read at both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $lib_corners {
    read_spef -corner $corner $results/final.spef
}
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

source $flow_dir/timing_report.tcl
stage_report $results/final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/final.rpt
