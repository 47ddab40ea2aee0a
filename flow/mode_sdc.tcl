# ----------------------------------------------------------------------------
# mode_sdc.tcl   sign-off SDC of one mode, written out
# ----------------------------------------------------------------------------

set level    $::env(MODE_SDC_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/$level]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(MODE_SDC_DB)
source $flow_dir/libraries.tcl
read_spef $::env(MODE_SDC_SPEF)

# ============================================================================
# Constraints of the mode
# ============================================================================

# The port budgets refer to the mean clock arrival of this layout, so the
# clocks are propagated over the extracted wires before the SDC is read.
# The file written holds the chosen reference pins and every value, and
# sources nothing.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_SDC_MODE)
read_sdc $::env(MODE_SDC_SOURCE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_SDC_FILE)
