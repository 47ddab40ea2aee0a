# ----------------------------------------------------------------------------
# detail_place.tcl   port buffers, timing repair and legal placement
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/scan_stitch.odb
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
# Output port buffers
# ============================================================================

# Each output's buffer is put at its pin and held there as FIRM.  The
# timing view carries the wire from that buffer to the pin as the pin's own
# capacitance, and placement improvement and the tree stage's setup repair
# had pulled the scan outputs' buffers up to 43 um towards their registers
# (7.2 fF on scan_out[2], runs/R22).
set block        [ord::get_db_block]
set core         [$block getCoreArea]
set held_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set driver NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set pin    [$bterm getBBox]
    set width  [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $driver setLocation $x $y
    lappend held_buffers $driver
}

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
foreach buffer $held_buffers {
    $buffer setPlacementStatus FIRM
}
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
