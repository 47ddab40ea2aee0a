# ----------------------------------------------------------------------------
# pdn.tcl   top power grid from bumps to rails and slice pins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/scan_swap.odb
source $flow_dir/libraries.tcl

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu_box {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value $box { expr {round($value * $dbu)} }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set frontend [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rf_frontend"} continue
    set inst
}] 0]
set frontend_box [$frontend getBBox]
set keepout [list \
    [expr {[microns [$frontend_box xMin]] - $frontend_keepout}] \
    [expr {[microns [$frontend_box yMin]] - $frontend_keepout}] \
    [expr {[microns [$frontend_box xMax]] + $frontend_keepout}] \
    [expr {[microns [$frontend_box yMax]] + $frontend_keepout}]]

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern [$frontend getName] -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern [$frontend getName] -pin_pattern {^AVSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Keep-out
# ============================================================================

# The supply layers get blockages over the whole keep-out for as long as
# the grid is built, so that no strap or via enters it.  The signal layers
# keep theirs from the floorplan.
set grid_blockages {}
foreach layer $supply_layers {
    lassign [dbu_box $keepout] x0 y0 x1 y1
    lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
}

# The top's M5 and M6 straps stop at the slices, whose own grid fills
# those layers.  Blockages keep them out while the grid is built.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "acq_slice"} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend grid_blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Straps on a pin's layer stop short of the pin, so that the router can
# reach every edge pin on its own layer.
set margin [expr {round($pin_strap_margin * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend grid_blockages [odb::dbObstruction_create $block [$box getTechLayer] \
                [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2, M5 and M6 straps for the top's own cells, M7 straps
# over the whole die that also cross every slice, M8 straps and one M9
# strap under each column of bumps.  Bump columns alternate between VDD and
# VSS.  M8 carries the current sideways from the bump columns to the
# slices, and M7 down onto the slices' M6 pins, where the sign-off drop
# analysis lets each slice's whole current enter on its centre line.  With
# an M8 pair every 10 um and an M7 pair every 10.8 um, VSS dropped 3.65%
# there; M8 pairs at the widest allowed strap every 6 um and M7 pairs every
# 5.4 um bring it to about 2.1%.
set bump_x0  $bump_origin
set bump_y0  $bump_origin
set m9_width 4.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 5.28 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset $bump_x0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slices
# ============================================================================

# Each slice brings its supply up to horizontal M6 pins.  The core grid's
# M7 straps cross them and drop a via on every pin they cross.
define_pdn_grid -name slices -macro -cells acq_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -dont_add_pins

foreach blockage $grid_blockages {
    odb::dbObstruction_destroy $blockage
}

# ============================================================================
# Bumps
# ============================================================================

# VDD and VSS enter only at bump pins on their M9 straps.  A bump whose pad
# would reach the keep-out or the die edge is left out.
proc add_pin {net_name layer box} {
    set block [ord::get_db_block]
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    lassign [dbu_box $box] x0 y0 x1 y1
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

set half_pad [expr {$bump_length / 2}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$bump_x0 + $column * $bump_pitch + $half_pad <= $die_width} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    for {set row 0} {$bump_y0 + $row * $bump_pitch + $half_pad <= $die_height} {incr row} {
        set y   [expr {$bump_y0 + $row * $bump_pitch}]
        set pad [list [expr {$x - $half_pad}] [expr {$y - $half_pad}] [expr {$x + $half_pad}] [expr {$y + $half_pad}]]
        if {[lindex $pad 0] < 0 || [lindex $pad 1] < 0 || [overlaps $pad $keepout]} {
            continue
        }
        add_pin $net M9 [list [expr {$x - $m9_width / 2}] [lindex $pad 1] [expr {$x + $m9_width / 2}] [lindex $pad 3]]
        dict incr bumps $net
    }
}

# ============================================================================
# Analog supply
# ============================================================================

# AVDD and AVSS reach only the macro's own M9 pins under its four bumps:
# each pin becomes a top pin of its net, covered by a wire of its own shape.
# The macro stands in R0, so its pin shapes only shift by its origin.
set origin_x [$frontend_box xMin]
set origin_y [$frontend_box yMin]
foreach net_name {AVDD AVSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    set wire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$frontend getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            set x0 [expr {$origin_x + [$shape xMin]}]
            set y0 [expr {$origin_y + [$shape yMin]}]
            set x1 [expr {$origin_x + [$shape xMax]}]
            set y1 [expr {$origin_y + [$shape yMax]}]
            odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
            add_pin $net_name [$layer getName] [lmap value [list $x0 $y0 $x1 $y1] { microns $value }]
            dict incr bumps $net_name
        }
    }
}

# ============================================================================
# Results
# ============================================================================

write_db  $results/pdn.odb
write_def $results/pdn.def

set report [open $results/pdn.rpt w]
dict for {net count} $bumps {
    puts $report [format "%-20s %d bumps" $net $count]
}
close $report
foreach net {VDD VSS AVDD AVSS} {
    check_power_grid -net $net
}
