# ----------------------------------------------------------------------------
# synth.tcl   gatesyn synthesis of one level
# ----------------------------------------------------------------------------

# ============================================================================
# Arguments
# ============================================================================

set top     ""
set sdc     ""
set out     ""
set vt_list {LVT RVT}
set threads 4
set gating  1
set sources {}
set lists   [dict create -param {} -lib {} -lef {} -blackbox {}]

# -param, -lib, -lef and -blackbox may be given more than once.
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -top     { set argv [lassign $argv top] }
        -sdc     { set argv [lassign $argv sdc] }
        -out     { set argv [lassign $argv out] }
        -vt      { set argv [lassign $argv vt_list] }
        -threads { set argv [lassign $argv threads] }
        -gating  { set argv [lassign $argv gating] }
        -param - -lib - -lef - -blackbox {
            set argv [lassign $argv value]
            dict lappend lists $word $value
        }
        default  { lappend sources $word }
    }
}

if {$top eq "" || $sdc eq "" || $out eq "" || ![llength $sources]} {
    error "synth.tcl needs -top, -sdc, -out and source files"
}
file mkdir $out
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The first threshold named gives the flip-flops; the others give logic only.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set vt_tag   [dict create LVT L RVT R SLVT SL]

foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_$date.lib.gz
    }
}

# SRAM and macro views are read last, since the first library sets the units.
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$sram.lib
}
foreach lib [dict get $lists -lib] {
    read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}
foreach sram {fakeregfile_64x64 fakeram_256x64 fakeram_256x128} {
    read_lef $lef_dir/$sram.lef
}
foreach lef [dict get $lists -lef] {
    read_lef $lef
}

# ============================================================================
# Cells
# ============================================================================

# Weak cells crowd the pins, scan flops come in after the floorplan, and only
# rising-edge flops with a scan twin are mapped.  The set/reset flop stays
# free because only the reset synchronizers have an asynchronous reset.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}
foreach vt [lrange $vt_list 1 end] {
    lappend barred DFF*_ASAP7_75t_[dict get $vt_tag $vt]
}
set_dont_use $barred

# ============================================================================
# Design
# ============================================================================

set read_options [list -top $top]
foreach value [dict get $lists -param] {
    lappend read_options -parameter $value
}
foreach module [dict get $lists -blackbox] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Registers stay as written, equal and constant ones too, and keep their
# polarity, since the sign-off register comparison cannot pair a register
# with one that stores its complement.
set_keep_registers
set_design_rules -same_polarity

# Register enables become clock gates of the least area per register.  Their
# test enables are tied low here and joined to scan_en in the scan swap.
# Without gates a level keeps the register rules of release 1.1: at the top
# the gates reshaped the merge's select logic, which then missed setup by
# 600 ps at placement (runs/R20).
if {$gating} {
    set_clock_gating
} else {
    set_register_policy keep
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes every clock to reach its registers with no tree.
foreach clock [get_clocks *] {
    set_clock_latency 0 $clock
}

# Instantiated clock gates stay, also where an enable is constant.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort high -stages $out/stages
report_results
write_hints $out/hints

write_netlist $out/$top.v
report_cell_usage -flat > $out/cell_usage.txt
report_estimate         > $out/estimate.txt

# ============================================================================
# Cell counts
# ============================================================================

set count [dict create total 0 flops 0 clock_gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count total
    if {[get_property $cell is_macro]} {
        dict incr count macros
        continue
    }
    if {[string match DFF* $master]} {
        dict incr count flops
    }
    if {[string match ICG* $master]} {
        dict incr count clock_gates
    }
    foreach vt {LVT RVT SLVT} {
        if {[string match *_ASAP7_75t_[dict get $vt_tag $vt] $master]} {
            dict incr count $vt
        }
    }
}

set report [open $out/cell_counts.txt w]
puts $report [format "%-28s %s" design $top]
puts $report [format "%-28s %s" parameters [join [dict get $lists -param] " "]]
puts $report [format "%-28s %s" thresholds [join $vt_list " "]]
dict for {name value} $count {
    puts $report [format "%-28s %d" $name $value]
}
set logic [expr {[dict get $count total] - [dict get $count macros]}]
puts $report [format "%-28s %.1f" slvt_share_pct [expr {100.0 * [dict get $count SLVT] / max(1, $logic)}]]
close $report
