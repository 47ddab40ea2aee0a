# ----------------------------------------------------------------------------
# clock_tree.tcl   clock tree figures of a routed slice
# ----------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/slice]
source $flow_dir/settings.tcl
set_thread_count $thread_count

foreach name {CLOCK_TREE_DB CLOCK_TREE_SDC CLOCK_TREE_SPEF} {
    if {![file readable $::env($name)]} {
        error "missing $name file $::env($name)"
    }
}

read_db $::env(CLOCK_TREE_DB)
set ::env(SLICE_CORNERS) $::env(CLOCK_TREE_CORNER)
source $flow_dir/libraries.tcl
if {[llength $lib_corners] != 1} {
    error "one corner a session, not '$lib_corners'"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_TREE_SPEF)

# Figures in ps
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
    error "time unit of the session is not 1 ps"
}

set clock_name $::env(CLOCK_TREE_CLOCK)
set clock      [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    error "no clock $clock_name in $::env(CLOCK_TREE_SDC)"
}
set root_port [get_full_name [lindex [get_property $clock sources] 0]]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tree walk
# ============================================================================

# The walk goes down from the clock port through buffers and clock gates.
# Every other pin that it meets must be a register's or an SRAM's clock pin,
# or the script stops, so that no sink is left out or guessed at.
proc gate_kind {name} {
    if {[string match {clockgate$_*} $name]} {
        return built
    }
    if {[string match {*u_icg} $name]} {
        return rtl
    }
    error "clock gate $name is neither built by synthesis nor an RTL wrapper's"
}

proc sta_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin  [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "the timer finds no single pin $name"
    }
    return $pin
}

proc add_sink {iterm kind cells gates} {
    global sinks dbu
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set gate [expr {[llength $gates] ? [lindex $gates end] : "-"}]
    lappend sinks [dict create pin [sta_pin $iterm] kind $kind gate $gate gates $gates \
        x [expr {$x / double($dbu)}] y [expr {$y / double($dbu)}] cells [llength $cells]]
}

proc walk_tree {net cells gates} {
    global tree_cells tree_drivers gate_info root_port
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] ne $root_port} {
            error "clock net [$net getName] reaches port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set port   [[$iterm getMTerm] getName]
        set level  [expr {[llength $cells] + 1}]

        if {[string match ICG* $master] && $port eq "CLK"} {
            add_sink $iterm gate_clock $cells $gates
            set output [$inst findITerm GCLK]
            set gate   [get_full_name [get_property [sta_pin $iterm] instance]]
            dict set gate_info $gate [dict create kind [gate_kind $gate] master $master level $level \
                clock_pin [sta_pin $iterm] output_pin [sta_pin $output]]
            set inner [concat $gates [list $gate]]
        } elseif {[string match BUF* $master] && $port eq "A"} {
            set output [$inst findITerm Y]
            set inner  $gates
        } elseif {[[$inst getMaster] isBlock] && $port in {clk rclk wclk}} {
            add_sink $iterm sram_clock $cells $gates
            continue
        } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
            if {![llength $gates]} {
                set kind free_register
            } else {
                set kind [dict get {built built_gate_register rtl rtl_gate_register} \
                    [gate_kind [lindex $gates end]]]
            }
            add_sink $iterm $kind $cells $gates
            continue
        } else {
            error "clock reaches $name/$port ($master), which is no buffer, clock gate, register or SRAM"
        }

        if {[$output getNet] eq "NULL"} {
            error "tree cell $name drives no net"
        }
        lappend tree_cells   [list $name $master $level]
        lappend tree_drivers [get_full_name [sta_pin $output]]
        walk_tree [$output getNet] [concat $cells [list $name]] $inner
    }
}

set sinks        {}
set tree_cells   {}
set tree_drivers [list $root_port]
set gate_info    {}
walk_tree [[$block findBTerm $root_port] getNet] {} {}

# ============================================================================
# Checks against the timer
# ============================================================================

# Parasitics on every tree net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] \n] {string trim $line}]
foreach driver $tree_drivers {
    if {$driver in $unannotated} {
        error "tree net driven by $driver has no parasitics in $::env(CLOCK_TREE_SPEF)"
    }
}

# Registers of the clock, all walked
set sink_kinds {}
foreach sink $sinks {
    dict set sink_kinds [get_full_name [dict get $sink pin]] [dict get $sink kind]
}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![dict exists $sink_kinds [get_full_name $pin]]} {
        error "the timer clocks [get_full_name $pin] by $clock_name, but the tree walk does not reach it"
    }
}

# ============================================================================
# Arrivals
# ============================================================================

# Rising-edge arrivals with propagated clocks and the SDC's derates, from
# the edge at the clock port.  A pin without one stops the script.
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $side rise arrival at [get_full_name $pin] ('$value')"
    }
    return $value
}

set sinks [lmap sink $sinks {
    set pin [dict get $sink pin]
    dict set sink late  [arrival $pin max]
    dict set sink early [arrival $pin min]
    dict set sink name  [get_full_name $pin]
}]
set sinks [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $sinks]

# ============================================================================
# Summary
# ============================================================================

proc ps {value} {
    format %.1f $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Simple tables, figures to the right
proc write_table {channel header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap width $widths cell $header {format %-${width}s $cell}] "  "]]
    puts $channel $rule
    foreach row $rows {
        set cells [lmap width $widths cell $row {
            format [expr {[string is double -strict $cell] ? "%${width}s" : "%-${width}s"}] $cell
        }]
        puts $channel [string trimright [join $cells "  "]]
    }
    puts $channel $rule
    puts $channel ""
}

proc write_title {channel title {rule -}} {
    puts $channel $title
    puts $channel [string repeat $rule [string length $title]]
    puts $channel ""
}

proc timer_report {command} {
    sta::redirect_string_begin
    eval $command
    set lines [split [sta::redirect_string_end] \n]
    join [lsearch -all -inline -not -glob $lines {\[INFO*}] \n
}

set corner_name [dict get $corner_tag $lib_corners]
set kind_names  {
    free_register       "free registers"
    built_gate_register "registers behind built gates"
    rtl_gate_register   "registers behind RTL gates"
    sram_clock          "SRAM clock pins"
    gate_clock          "clock-gate clock pins"
}
set register_kinds {free_register built_gate_register rtl_gate_register}

# The summary is written under a temporary name and renamed once the sink
# table is out, so that a run that stops leaves neither file.
set stem $::env(CLOCK_TREE_OUT)
file mkdir [file dirname $stem]
set channel [open $stem.txt.partial w]
write_title $channel "Clock tree of $::env(SLICE_TOP), $clock_name at $corner_name" =
puts $channel "Database $::env(CLOCK_TREE_DB), parasitics $::env(CLOCK_TREE_SPEF),"
puts $channel "constraints $::env(CLOCK_TREE_SDC).  Insertion is the latest rising"
puts $channel "arrival at a pin, derates included, from the edge at port $root_port (ps)."
puts $channel ""

# Sinks by kind
write_title $channel "Sinks by kind"
set rows {}
set registers {}
foreach {kind label} $kind_names {
    set late [lmap sink $sinks {
        if {[dict get $sink kind] ne $kind} continue
        dict get $sink late
    }]
    if {$kind in $register_kinds} {
        lappend registers {*}$late
    }
    if {![llength $late]} {
        lappend rows [list $label 0 - - - -]
        continue
    }
    set low  [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    lappend rows [list $label [llength $late] [ps $low] [ps [mean $late]] [ps $high] [ps [expr {$high - $low}]]]
}
if {![llength $registers]} {
    error "no register on $clock_name"
}
set register_low  [tcl::mathfunc::min {*}$registers]
set register_high [tcl::mathfunc::max {*}$registers]
lappend rows [list "all registers" [llength $registers] [ps $register_low] [ps [mean $registers]] \
    [ps $register_high] [ps [expr {$register_high - $register_low}]]]
set all_late [lmap sink $sinks {dict get $sink late}]
lappend rows [list "all sinks" [llength $all_late] [ps [tcl::mathfunc::min {*}$all_late]] [ps [mean $all_late]] \
    [ps [tcl::mathfunc::max {*}$all_late]] [ps [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]]
write_table $channel {Kind Count Min Mean Max Spread} $rows

set by_late [lsort -command {apply {{a b} {expr {[dict get $a late] < [dict get $b late] ? -1 : 1}}}} $sinks]
set rows {}
foreach {label sink} [list "earliest sink" [lindex $by_late 0] "latest sink" [lindex $by_late end]] {
    lappend rows [list $label [dict get $sink name] [dict get $kind_names [dict get $sink kind]] [ps [dict get $sink late]]]
}
write_table $channel {Extreme Pin Kind Insertion} $rows

# Skew across registers
write_title $channel "Skew across registers"
puts $channel "Registers exclude SRAM clock pins and clock-gate clock pins.  The timer's"
puts $channel "skew counts only pairs joined by a path, with uncertainty and reconvergence"
puts $channel "credit, and takes clock-gate clock pins as capture pins."
puts $channel ""
set register_early [lmap sink $sinks {
    if {[dict get $sink kind] ni $register_kinds} continue
    dict get $sink early
}]
set skew_rows [list \
    [list "insertion spread, registers" [ps [expr {$register_high - $register_low}]] - - - -] \
    [list "latest less earliest, registers" [ps [expr {$register_high - [tcl::mathfunc::min {*}$register_early]}]] - - - -]]
foreach check {setup hold} {
    set text [timer_report "report_clock_skew -$check -clock $clock_name"]
    if {![regexp {(-?[0-9.]+) +(setup|hold) skew} $text found skew]} {
        error "no $check skew in the timer's report:\n$text"
    }
    set ends {}
    foreach side {source target} {
        if {![regexp "$side latency (\[^ \]+)" $text found end_pin]} {
            error "no $side pin in the timer's $check skew report:\n$text"
        }
        if {![dict exists $sink_kinds $end_pin]} {
            error "the timer's $check skew names $end_pin, which the tree walk does not reach"
        }
        lappend ends $end_pin [dict get $kind_names [dict get $sink_kinds $end_pin]]
    }
    lappend skew_rows [list "timer, $check" [ps $skew] {*}$ends]
}
write_table $channel {Figure Skew Launch Kind Capture Kind} $skew_rows
puts $channel "::"
puts $channel ""
foreach line [split [string trimright [timer_report "report_clock_latency -clock $clock_name"]] \n] {
    puts $channel "    $line"
}
puts $channel ""

# SRAM clock leads
write_title $channel "SRAM clock leads"
puts $channel "Lead is the mean insertion of the registers on this tree that drive an"
puts $channel "SRAM's inputs, less the insertion at its clock pin."
puts $channel ""
set register_pins [dict filter $sink_kinds script {pin kind} {expr {$kind in $register_kinds}}]
set rows {}
foreach sink $sinks {
    if {[dict get $sink kind] ne "sram_clock"} {
        continue
    }
    set sram    [get_property [dict get $sink pin] instance]
    set sources [get_fanin -to [get_pins -quiet [get_full_name $sram]/*_in*] -startpoints_only -flat -only_cells]
    set driving {}
    foreach cell $sources {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne "" && [dict exists $register_pins [get_full_name $clock_pin]]} {
            lappend driving [arrival $clock_pin max]
        }
    }
    if {![llength $driving]} {
        error "no register on $clock_name drives [get_full_name $sram]"
    }
    set lead [expr {[mean $driving] - [dict get $sink late]}]
    lappend rows [list [dict get $sink name] [dict get $sink gate] [llength $driving] [ps [mean $driving]] \
        [ps [dict get $sink late]] [ps $lead]]
}
if {[llength $rows]} {
    write_table $channel {Pin Gate Registers Mean Insertion Lead} $rows
} else {
    puts $channel "The tree clocks no SRAM."
    puts $channel ""
}

# Levels
write_title $channel "Tree cells by level"
puts $channel "Level 1 is driven by the port, and a sink's count of tree cells is the"
puts $channel "level of the cell that drives it.  Gates count as tree cells."
puts $channel ""
set level_masters {}
foreach cell $tree_cells {
    lassign $cell name master level
    dict incr level_masters [list $level $master]
}
set rows {}
foreach key [lsort -integer -index 0 [lsort -index 1 [dict keys $level_masters]]] {
    lappend rows [list {*}$key [dict get $level_masters $key]]
}
lappend rows [list total - [llength $tree_cells]]
write_table $channel {Level Master Cells} $rows

puts $channel "The late arrival at the outputs of each level's cells is given below."
puts $channel ""
set level_outputs {}
foreach cell $tree_cells driver [lrange $tree_drivers 1 end] {
    dict lappend level_outputs [lindex $cell 2] [arrival [get_pins $driver] max]
}
set rows {}
foreach level [lsort -integer [dict keys $level_outputs]] {
    set values [dict get $level_outputs $level]
    lappend rows [list $level [llength $values] [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]]
}
write_table $channel {Level Cells Min Max} $rows

set depths {}
foreach sink $sinks {
    if {[dict get $sink kind] in $register_kinds} {
        dict lappend depths [dict get $sink cells] [dict get $sink late]
    }
}
set rows {}
foreach cells [lsort -integer [dict keys $depths]] {
    set late [dict get $depths $cells]
    lappend rows [list $cells [llength $late] [ps [tcl::mathfunc::min {*}$late]] [ps [tcl::mathfunc::max {*}$late]]]
}
write_table $channel {{Tree cells} Registers Min Max} $rows

# Gates
set gate_rows {}
dict for {gate info} $gate_info {
    set direct {}
    set below  {}
    foreach sink $sinks {
        if {[dict get $sink gate] eq $gate} {
            lappend direct $sink
        }
        if {$gate in [dict get $sink gates] && [dict get $sink kind] ne "gate_clock"} {
            lappend below [dict get $sink late]
        }
    }
    if {![llength $below]} {
        error "clock gate $gate reaches no register or SRAM"
    }
    set xs   [lmap sink $direct {dict get $sink x}]
    set ys   [lmap sink $direct {dict get $sink y}]
    set low  [tcl::mathfunc::min {*}$below]
    set high [tcl::mathfunc::max {*}$below]
    set own  [expr {[arrival [dict get $info output_pin] max] - [arrival [dict get $info clock_pin] max]}]
    lappend gate_rows [list $gate [dict get $info kind] [dict get $info master] [dict get $info level] \
        [llength $direct] [llength $below] \
        [format %.2f [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
        [format %.2f [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
        [ps [arrival [dict get $info clock_pin] max]] [ps $own] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
}
set gate_header {Gate Kind Master Level Fanout Sinks Width Height Clock Delay Min Max Spread}

write_title $channel "Gates with the widest spread"
puts $channel "Fanout counts the sinks that a gate clocks with no other gate between,"
puts $channel "and width and height give the box around them (um).  Sinks counts the"
puts $channel "registers and SRAM clock pins below the gate, through any gates within it,"
puts $channel "and min, max and spread are those of their insertion.  Clock is the"
puts $channel "insertion at the gate's clock pin, and delay its own from clock to gated"
puts $channel "clock."
puts $channel ""
write_table $channel $gate_header [lrange [lsort -real -decreasing -index end $gate_rows] 0 9]

write_title $channel "Every gate"
write_table $channel $gate_header [lsort -dictionary -index 0 $gate_rows]
close $channel

# ============================================================================
# Sink table
# ============================================================================

set channel [open $stem.tsv w]
puts $channel [join {pin kind gate outer_gates x_um y_um late_ps early_ps tree_cells} \t]
foreach sink $sinks {
    dict with sink {
        set outer [expr {[llength $gates] > 1 ? [join [lrange $gates 0 end-1] ,] : "-"}]
        puts $channel [join [list $name $kind $gate $outer [format %.3f $x] [format %.3f $y] \
            [format %.2f $late] [format %.2f $early] $cells] \t]
    }
}
close $channel

file rename -force $stem.txt.partial $stem.txt

puts "Clock tree of $clock_name: [llength $sinks] sinks, [llength $tree_cells] tree cells, written to $stem.tsv and $stem.txt"
