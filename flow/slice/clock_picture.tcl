# ----------------------------------------------------------------------------
# clock_picture.tcl   core clock tree of the routed slice, by level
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tree by level
# ============================================================================

# The port's net is level 0, and each buffer or clock gate takes the level
# after that of its input net and gives it to the net that it drives.
proc walk_tree {net level} {
    global net_levels cell_levels
    dict set net_levels [$net getName] $level
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[string match BUF* $master]} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        dict set cell_levels [$inst getName] [expr {$level + 1}]
        walk_tree [$output getNet] [expr {$level + 1}]
    }
}

set net_levels  {}
set cell_levels {}
walk_tree [$block findNet clk] 0
set deepest [tcl::mathfunc::max {*}[dict values $net_levels] {*}[dict values $cell_levels]]
puts "clk: [dict size $net_levels] nets, [dict size $cell_levels] tree cells, levels 0 to $deepest"

# ============================================================================
# Highlights
# ============================================================================

# The GUI has eight highlight groups of fixed colour.  The two dark ones
# go to the port's net and to the last level, which hold the fewest nets;
# any level past the eighth shares the last group.
set group_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set level_groups  {5 3 7 4 2 0 1 6}

proc level_group {level} {
    lindex $::level_groups [expr {min($level, [llength $::level_groups] - 1)}]
}

dict for {net level} $net_levels {
    gui::highlight_net $net [level_group $level]
}
dict for {inst level} $cell_levels {
    gui::highlight_inst $inst [level_group $level]
}

# ============================================================================
# Display and legend
# ============================================================================

# Only the highlights, the SRAM outlines and the die are drawn.
gui::set_display_controls "Nets/*"                   visible false
gui::set_display_controls "Instances/StdCells/*"     visible false
gui::set_display_controls "Instances/Physical/*"     visible false
gui::set_display_controls "Layers/M1"                visible false
gui::set_display_controls "Misc/Instances/Names"     visible false
gui::set_display_controls "Misc/Instances/Pins"      visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set die    [$block getDieArea]
set left   [expr {[$die xMin] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set right  [expr {[$die xMax] / double($dbu)}]
set top    [expr {[$die yMax] / double($dbu)}]
set legend 12.0
set step   [expr {($right - $left) / [llength $level_groups]}]
for {set level 0} {$level < [llength $level_groups]} {incr level} {
    set text [expr {$level == 0 ? "port" : "level $level"}]
    if {$level == [llength $level_groups] - 1 && $deepest > $level} {
        set text "level $level+"
    }
    gui::add_label [expr {$left + ($level + 0.5) * $step}] [expr {$bottom - $legend / 2}] $text \
        center [lindex $group_colours [level_group $level]] 14
}

# In the GUI the image needs its area given, or it is not written.
save_image -area [list $left [expr {$bottom - $legend}] $right $top] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
