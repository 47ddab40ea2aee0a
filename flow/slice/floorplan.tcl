# ----------------------------------------------------------------------------
# floorplan.tcl   slice outline, SRAM columns, pins and taps
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
set_thread_count $thread_count

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
foreach sram $sram_cells {
    read_lef $platform/lef/$sram.lef
}

read_verilog $::env(SLICE_NETLIST)
link_design $::env(SLICE_TOP)
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set db         [ord::get_db]
set block      [ord::get_db_block]
set tap_master TAPCELL_ASAP7_75t_[dict get $vt_tag [lindex $vt_list 0]]

proc master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc master_area {master} {
    lassign [master_size $master] width height
    expr {$width * $height}
}

# ============================================================================
# Area to place
# ============================================================================

# Flip-flops count at the size of their scan twin, which replaces them
# after the floorplan; first synchronizer stages stay plain.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> size suffix] && ![string match *sync_stage1* [$inst getName]]} {
        set master [$db findMaster SDFHx${size}_$suffix]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# ============================================================================
# SRAM columns
# ============================================================================

# Pins of every fake SRAM lie on its west edge in R0.  Two 256x128 stand on
# each long side facing inward; the middle column holds the 256x64 ring and
# the 64x64 facing west, with the fifth 256x128 behind them facing east.
# The back-to-back pair keeps a small gap, because the supply stripes of
# each run to its edge on M4 and would break spacing to the other.
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set power_rams  [instances_of fakeram_256x128]
set turn_rams   [instances_of fakeram_256x64]
set accumulator [instances_of fakeregfile_64x64]

lassign [master_size [$db findMaster fakeram_256x128]]   ram128_width ram128_height
lassign [master_size [$db findMaster fakeram_256x64]]    ram64_width  ram64_height
set regfile_width [lindex [master_size [$db findMaster fakeregfile_64x64]] 0]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Callers put x on the 0.054 um site grid; y goes up to the 0.048 um M4
# track grid so that SRAM pins meet tracks.
proc place_sram {name x y orientation} {
    place_macro -macro_name $name -location [list $x [snap_up $y 0.048]] -orientation $orientation
}

proc build_core {core_width core_height} {
    global core_margin macro_gap macro_halo back_to_back_gap tap_distance tap_master
    global power_rams turn_rams accumulator ram128_width ram128_height ram64_width ram64_height regfile_width

    set die_width  [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $::platform/openRoad/make_tracks.tcl

    set west   [snap_up $core_margin 0.054]
    set east   [snap_down [expr {$core_margin + $core_width - $ram128_width}] 0.054]
    set middle [snap [expr {$core_margin + $core_width / 2}] 0.054]
    set inner  [expr {$middle - $back_to_back_gap}]
    set south  $core_margin
    set upper  [expr {$south + $ram128_height + $macro_gap}]

    place_sram [lindex $power_rams 0] $west $south MY
    place_sram [lindex $power_rams 1] $west $upper MY
    place_sram [lindex $power_rams 2] $east $south R0
    place_sram [lindex $power_rams 3] $east $upper R0
    place_sram [lindex $power_rams 4] $middle $south MY

    set y $south
    foreach name $turn_rams {
        place_sram $name [snap_down [expr {$inner - $ram64_width}] 0.054] $y R0
        set y [expr {$y + $ram64_height + $macro_gap}]
    }
    place_sram [lindex $accumulator 0] [snap_down [expr {$inner - $regfile_width}] 0.054] $y R0

    foreach name [concat $power_rams $turn_rams $accumulator] {
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    }

    tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc tap_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
            set area [expr {$area + [master_area $master]}]
        }
    }
    return $area
}

# ============================================================================
# Outline
# ============================================================================

# The core is sized so that cells, taps and SRAMs fill the utilization
# target, at the target aspect, but never lower than the side SRAM columns
# and the port band above them.  A first pass measures the taps.  Since
# release 1.0 the outline is frozen in settings.tcl.
set stack_height [expr {2 * $ram128_height + $macro_gap + $north_band}]
set tap_share    0.0

foreach pass {1 2} {
    set core_area   [expr {($cell_area + $macro_area) / ($core_utilization / 100.0 - $tap_share)}]
    set core_height [snap [expr {max(sqrt($core_area * $target_aspect), $stack_height)}] 0.27]
    set core_width  [snap [expr {$core_area / $core_height}] 0.216]
    if {$frozen_core_width > 0} {
        set core_width  $frozen_core_width
        set core_height $frozen_core_height
    }
    if {$pass == 2} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                $inst setPlacementStatus NONE
            } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
                odb::dbInst_destroy $inst
            }
        }
    }
    build_core $core_width $core_height
    set tap_share [expr {[tap_area] / ($core_width * $core_height)}]
}

set utilization [expr {100.0 * ($cell_area + $macro_area + [tap_area]) / ($core_width * $core_height)}]
set aspect      [expr {$core_height / $core_width}]
puts [format "Core %.3f x %.3f um, utilization %.1f%%, aspect %.2f" $core_width $core_height $utilization $aspect]
if {$utilization > $core_utilization + 1.0} {
    error [format "utilization %.1f%% is over %.1f%% in the frozen outline" $utilization [expr {$core_utilization + 1.0}]]
}
if {$aspect > $max_aspect} {
    error [format "aspect %.2f is over %.2f" $aspect $max_aspect]
}

# ============================================================================
# Pins
# ============================================================================

# Every pin faces the spine on the north edge, where it stood in release
# 1.2, grouped by interface from west to east: broadcast above the
# correlator, clocks, report, ring and test.
set pin_pitch 0.096
set pin_depth 0.084
set pin_groups {
    broadcast  north  M5   47.916  {rst_n bc_valid bc_epoch bc_window bc_i[*] bc_q[*]}
    clocks     north  M5   54.636  {clk ring_clk}
    report     north  M5   76.332  {rpt_ready rpt_valid rpt_data[*]}
    ring       north  M5   98.892  {ring_rst_n ring_in_valid ring_in_data[*] ring_out_rst_n ring_out_valid ring_out_data[*]}
    test       north  M5  124.716  {test_mode scan_en scan_in[*] scan_out[*]}
}
source [file dirname $flow_dir]/pins.tcl
place_pin_groups $pin_groups $pin_pitch $pin_depth

# ============================================================================
# Results
# ============================================================================

set results $::env(SLICE_RESULTS)
write_db  $results/floorplan.odb
write_def $results/floorplan.def

set report [open $results/floorplan.rpt w]
puts $report [format "%-20s %.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-20s %.1f um2" cell_area $cell_area]
puts $report [format "%-20s %.1f um2" macro_area $macro_area]
puts $report [format "%-20s %.1f um2" tap_area [tap_area]]
puts $report [format "%-20s %.2f %%" utilization $utilization]
puts $report [format "%-20s %.3f" aspect $aspect]
close $report
