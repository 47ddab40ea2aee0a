# ----------------------------------------------------------------------------
# picture.tcl   layout picture of the routed slice
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(SLICE_RESULTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$sram.lef
}
read_def $results/final.def

# ============================================================================
# Spare groups
# ============================================================================

# Every spare cell is highlighted, and each group gets a white mark at
# its middle, since its cells alone are too small to see.  Highlights and
# marks exist only in the GUI, which runs offscreen.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
        gui::highlight_inst [$inst getName] 0
        lassign [$inst getLocation] x y
        dict lappend groups $group [list $x $y]
    }
}
dict for {group places} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set count [llength $places]
    gui::add_label [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] S center #ffffff 14
}

# ============================================================================
# Picture
# ============================================================================

# Fillers, the M1 rails and the supply nets are left out, so that cells
# and signal wires stay visible at a small size.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1"            visible false
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Misc/Instances/Names"  visible false
gui::set_display_controls "Misc/Instances/Pins"   visible false

# In the GUI the image needs its area given, or it is not written.
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                       [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
