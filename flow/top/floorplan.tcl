# ----------------------------------------------------------------------------
# floorplan.tcl   top outline, macro, slices, keep-out and pins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $thread_count

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
read_lef $views_dir/rf_frontend.lef
read_lef $::env(SLICE_LEF)

read_verilog $::env(TOP_NETLIST)
link_design lindyhop_acq
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    lmap name [lsort -dictionary $names] { $block findInst $name }
}

# ============================================================================
# Blocks
# ============================================================================

set frontend [instances_of rf_frontend]
set slices   [instances_of acq_slice]
if {[llength $frontend] != 1 || [llength $slices] != 6} {
    error "expected one front-end macro and six slices, found [llength $frontend] and [llength $slices]"
}

set frontend_width  [microns [[$frontend getMaster] getWidth]]
set frontend_height [microns [[$frontend getMaster] getHeight]]
set slice_width     [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height    [microns [[[lindex $slices 0] getMaster] getHeight]]

# Slice corners stay on a 0.432 um step in x (cell sites and M5 tracks) and
# 2.16 um in y (rows and M4 tracks), so each slice's pins meet the top's
# tracks as they meet its own.
set x_step 0.432
set y_step 2.16

# ============================================================================
# Outline
# ============================================================================

# West column: the macro, its keep-out and a channel for the capture
# registers at the macro pins.  Then three slice columns and a margin for
# the link's last merge stage and the east port buffers.
set keepout_east  [expr {$frontend_inset + $frontend_width + $frontend_keepout}]
set keepout_north [expr {$frontend_inset + $frontend_height + $frontend_keepout}]
set column_west   [snap_up [expr {$keepout_east + $slice_channel}] $x_step]
set column_pitch  [snap_up [expr {$slice_width + $slice_channel}] $x_step]
set die_width     [snap_up [expr {$column_west + 2 * $column_pitch + $slice_width + $east_margin}] $x_step]

# The rows above and below the slices are as deep as the 3:2 target needs.
# The spine is as high as the channel limit allows on the 2.16 um step.
set slice_rows    [expr {2 * $slice_height + $spine_height}]
set row_margin    [snap_up [expr {max($least_row_margin, ($die_width / $target_aspect - $slice_rows) / 2)}] $y_step]
set south_row     $row_margin
set north_row     [snap_down [expr {$south_row + $slice_height + $spine_height}] $y_step]
set die_height    [snap_up [expr {$north_row + $slice_height + $row_margin}] $y_step]

set aspect [expr {$die_width / $die_height}]
if {abs($aspect / 1.5 - 1) > $max_aspect_error} {
    error [format "die %.3f x %.3f um, aspect %.3f is not within %.0f%% of 1.5" \
        $die_width $die_height $aspect [expr {100 * $max_aspect_error}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Front-end macro
# ============================================================================

place_macro -macro_name [$frontend getName] -location [list $frontend_inset $frontend_inset] \
    -orientation R0 -exact
$frontend setPlacementStatus FIRM

# The macro stands 10 um inside the corner, which leaves its pin centres
# 4 nm off the M4 tracks, and M4 takes wires on its tracks only.  The M4
# tracks are shifted to run through the pin centres.
set pin_layer  [$tech findLayer $frontend_pin_layer]
set pin_shapes {}
foreach mterm [[$frontend getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] eq $pin_layer} {
                lappend pin_shapes $shape
            }
        }
    }
}
set pin_shape  [lindex $pin_shapes 0]
set pin_centre [expr {round($frontend_inset * $dbu) + ([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
set grid       [$block findTrackGrid $pin_layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $pin_layer]
$grid addGridPatternX $x_origin $x_count $x_step
set y_origin [expr {$pin_centre % $y_step}]
$grid addGridPatternY $y_origin [expr {([[$block getDieArea] yMax] - $y_origin) / $y_step + 1}] $y_step
foreach shape $pin_shapes {
    set centre [expr {round($frontend_inset * $dbu) + ([$shape yMin] + [$shape yMax]) / 2}]
    if {($centre - $y_origin) % $y_step} {
        error "pin centre at [microns $centre] um lies off the shifted $frontend_pin_layer tracks"
    }
}

set keepout_south [expr {$frontend_inset - $frontend_keepout}]
set keepout [list $keepout_south $keepout_south $keepout_east $keepout_north]
set macro_box [list $frontend_inset $frontend_inset \
    [expr {$frontend_inset + $frontend_width}] [expr {$frontend_inset + $frontend_height}]]

# ============================================================================
# Slices
# ============================================================================

# Both rows face the spine with the same pin order: the north row is
# mirrored (MX) and holds slices 0, 1, 2 from west to east, the south row
# holds slices 3, 4, 5 from east to west.
set spine_south [expr {$south_row + $slice_height}]
set spine_north $north_row
foreach slice $slices {
    regexp {(\d+)$} [$slice getName] -> index
    if {$index < 3} {
        set column $index
        set y      $north_row
        set orient MX
    } else {
        set column [expr {5 - $index}]
        set y      $south_row
        set orient R0
    }
    set x [expr {$column_west + $column * $column_pitch}]
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orient -exact
    $slice setPlacementStatus FIRM
}

# ============================================================================
# Keep-out
# ============================================================================

# No cell, strap or top signal enters the keep-out.  Rows that reach into
# it are cut back to its east edge, a hard blockage covers it, and routing
# blockages close it on the top's signal layers.
proc cut_rows_east_of {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        set bbox [$row getBBox]
        set row_y0 [expr {[$bbox yMin] / double($dbu)}]
        set row_y1 [expr {[$bbox yMax] / double($dbu)}]
        if {$row_y1 <= $y0 || $row_y0 >= $y1} {
            continue
        }
        set site     [$row getSite]
        set pitch    [$row getSpacing]
        set origin   [$row getOrigin]
        set skipped  [expr {int(ceil(($x1 * $dbu - [lindex $origin 0]) / double($pitch)))}]
        set count    [expr {[$row getSiteCount] - $skipped}]
        set name     [$row getName]
        set orient   [$row getOrient]
        odb::dbRow_destroy $row
        if {$count > 0} {
            odb::dbRow_create $block $name $site [expr {[lindex $origin 0] + $skipped * $pitch}] \
                [lindex $origin 1] $orient HORIZONTAL $count $pitch
        }
    }
}
cut_rows_east_of $keepout

create_blockage -region $keepout

proc micron_box {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value $box { expr {round($value * $dbu)} }
}

proc block_routing {layer box} {
    lassign [micron_box $box] x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    }
}

lassign $macro_box macro_x0 macro_y0 macro_x1 macro_y1
set ring_boxes [list \
    [list 0.0 0.0 $macro_x0 $keepout_north] \
    [list $macro_x0 0.0 $macro_x1 $macro_y0] \
    [list 0.0 $macro_y1 $keepout_east $keepout_north] \
    [list $macro_x1 0.0 $keepout_east $macro_y1]]

# The macro's pins leave east on one layer, each in a corridor through the
# east side of the keep-out that keeps a wire on the pin's track 72 nm from
# the blockages, the spacing that M4 asks of wide metal.
set corridor_clearance 0.096
set corridors {}
foreach mterm [[$frontend getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq $frontend_pin_layer} {
                lappend corridors [list \
                    [expr {$macro_y0 + [microns [$shape yMin]] - $corridor_clearance}] \
                    [expr {$macro_y0 + [microns [$shape yMax]] + $corridor_clearance}]]
            }
        }
    }
}
set corridors [lsort -real -index 0 $corridors]

foreach layer $signal_layers {
    foreach box [lrange $ring_boxes 0 2] {
        block_routing $layer $box
    }
    if {$layer ne $frontend_pin_layer} {
        block_routing $layer [lindex $ring_boxes 3]
        continue
    }
    set bottom 0.0
    foreach corridor $corridors {
        lassign $corridor low high
        block_routing $layer [list $macro_x1 $bottom $keepout_east $low]
        set bottom $high
    }
    block_routing $layer [list $macro_x1 $bottom $keepout_east $macro_y1]
}

# ============================================================================
# Pins
# ============================================================================

# Every pin stands where it stood in release 1.2, so that a chip floorplan
# keeps its pins from release to release.  The link group faces the spine
# on the east edge, and the test, reset, ring and time-mark groups stand on
# the north edge above the west column, each in the order of the units that
# it serves from west to east.
set pin_pitch 0.096
set pin_depth 0.084
set pin_groups {
    link   east   M4  194.704  {link_clk trk_ready trk_valid trk_data[*]}
    test   north  M5   49.260  {scan_clk test_mode scan_en scan_in[*] scan_out[*]}
    reset  north  M5   61.164  {core_rst_n}
    ring   north  M5  127.308  {ring_clk ring_rst_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    mark   north  M5  146.028  {mark_clk tmark}
}
source [file dirname $flow_dir]/pins.tcl
place_pin_groups $pin_groups $pin_pitch $pin_depth

# ============================================================================
# Taps
# ============================================================================

set tap_master TAPCELL_ASAP7_75t_[dict get $vt_tag [lindex $vt_list 0]]

# Rows stop two rows short of a slice instead of the usual 2 um, because
# the spine and the channels are only 10 to 11 um high or wide.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Results
# ============================================================================

set results $::env(TOP_RESULTS)
write_db  $results/floorplan.odb
write_def $results/floorplan.def

set report [open $results/floorplan.rpt w]
puts $report [format "%-20s %.3f x %.3f um" die $die_width $die_height]
puts $report [format "%-20s %.3f" aspect $aspect]
puts $report [format "%-20s %.3f x %.3f um" slice $slice_width $slice_height]
puts $report [format "%-20s %.3f um" channel [expr {$column_pitch - $slice_width}]]
puts $report [format "%-20s %.3f to %.3f um" spine $spine_south $spine_north]
puts $report [format "%-20s %.3f um" row_margin $row_margin]
puts $report [format "%-20s %s" keepout $keepout]
foreach inst [concat $frontend $slices] {
    set box [$inst getBBox]
    puts $report [format "%-20s %-4s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
