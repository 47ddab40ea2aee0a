# ----------------------------------------------------------------------------
# spares.tcl   spare cell groups of the slice
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/../spare_groups.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/scan_stitch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# ============================================================================
# Logic area
# ============================================================================

# Standard cells may stand anywhere in the core but on an SRAM and its
# halo.  Sites keep a margin more from each SRAM, so that no group stands
# against a RAM's edge.
set covered [list [box_um [$block getCoreArea]]]
set halos   {}
set margins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach {boxes width} [list halos $macro_halo margins [expr {$macro_halo + $spare_margin}]] {
            lappend $boxes [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] [expr {$y1 + $width}]]
        }
    }
}
set points     [spare_sample_points $covered $halos $spare_grid]
set candidates [spare_sample_points $covered $margins $spare_grid]

# ============================================================================
# Groups
# ============================================================================

set reach  [expr {$spare_reach - $spare_margin}]
set sites  [spare_sites $points $candidates {} $reach $spare_grid]
set groups [insert_spare_groups $block $sites $spare_cells $spare_high_inputs \
                [dict get {LVT L RVT R SLVT SL} $spare_vt] $results/spares.tsv]
global_connect
puts [format "Spare groups: %d on %d sample points, reach %.1f um" $groups [llength $points] $reach]

write_db  $results/spares.odb
write_def $results/spares.def
