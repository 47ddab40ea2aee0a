# ----------------------------------------------------------------------------
# port_trace.tcl   fan-in cone and worst path of each output
# ----------------------------------------------------------------------------

set level    $::env(PORT_TRACE_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/$level]
source $flow_dir/settings.tcl
set_thread_count $thread_count

if {[info exists ::env(PORT_TRACE_HOOKS)]} {
    source $::env(PORT_TRACE_HOOKS)
}

foreach variable {PORT_TRACE_DB PORT_TRACE_SDC PORT_TRACE_SPEF} {
    if {![file readable $::env($variable)]} {
        error "missing input $::env($variable) ($variable)"
    }
}

read_db $::env(PORT_TRACE_DB)
source $flow_dir/libraries.tcl

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The parasitics are read before the SDC, so that its port budgets follow
# the mean clock arrival on the sign-off extraction, and again after it,
# because the SDC's loads do not reach the nets that the timer reduced
# while it measured that arrival.
read_spef $::env(PORT_TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_TRACE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_TRACE_SPEF)

set far_limit [expr {[info exists ::env(PORT_TRACE_FAR)] ? $::env(PORT_TRACE_FAR) : 100.0}]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

# ============================================================================
# Places and names
# ============================================================================

proc port_place {port} {
    set bterm [$::block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} {
        error "port [get_full_name $port] has no terminal in the database"
    }
    set box [$bterm getBBox]
    list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]
}

# A pin of a cell or macro stands at the mean of its shapes, a port at the
# centre of its terminal.
proc pin_place {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return [port_place $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set place [$iterm getAvgXY]
    if {[llength $place] == 3} {
        if {![lindex $place 0]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
        }
        set place [lrange $place 1 2]
    }
    lassign $place x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc is_port {pin} {
    expr {[get_ports -quiet [get_full_name $pin]] ne ""}
}

proc owner {pin} {
    if {[is_port $pin]} {
        return [get_full_name $pin]
    }
    get_full_name [$pin instance]
}

# The top's units carry the word in their own names (u_clock_reset), so the
# first level of a hierarchical name is left out of the match.
proc is_reset_name {name} {
    set parts [split $name .]
    if {[llength $parts] > 1} {
        set name [join [lrange $parts 1 end] .]
    }
    regexp -nocase {rst|reset} $name
}

proc picoseconds {value} {
    format %.1f $value
}

# ============================================================================
# Trace of one port
# ============================================================================

# Clock ports have no data path.  Their cone is the clock network, listed
# by cell with its distance from the port.
proc clock_port_row {port} {
    set place [port_place $port]
    set cells {}
    foreach pin [all_fanin -to $port -flat] {
        if {[is_port $pin] || [get_property $pin direction] ne "output"} continue
        lappend cells [list [distance [pin_place $pin] $place] [owner $pin] [get_property [$pin instance] ref_name]]
    }
    set path [lmap cell [lsort -real -decreasing -index 0 $cells] {
        lassign $cell far name ref
        format "%s(%s)@%.1f" $name $ref $far
    }]
    set sources [lmap pin [all_fanin -to $port -flat -startpoints_only] { get_full_name $pin }]
    list [get_full_name $port] "forwarded clock" - {*}$place - - [join $path "; "] [llength $cells] \
        [join $sources "; "] - - -
}

proc data_port_row {port} {
    set place [port_place $port]
    set cone  [all_fanin -to $port -flat]

    # Output pins of every instance in the cone, by instance
    set outputs {}
    set nets    {}
    foreach pin $cone {
        if {[is_port $pin]} {
            dict lappend outputs [get_full_name $pin] $pin
            continue
        }
        if {[get_property $pin direction] ne "output"} continue
        dict lappend outputs [owner $pin] $pin
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set nets [get_full_name $net] 1
        }
    }

    # Worst setup path, or the structural path where none is timed
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set slack -
    set clock -
    if {[llength $ends]} {
        set end   [lindex $ends 0]
        set slack [picoseconds [get_property $end slack]]
        set clock "max delay"
        if {[$end target_clk] ne "NULL"} {
            set clock [get_name [$end target_clk]]
        }
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -unconstrained]
        if {[llength $ends]} {
            set end   [lindex $ends 0]
            set slack unconstrained
        }
    }
    set path   {}
    set worst  -
    if {[llength $ends]} {
        set worst [owner [get_property $end startpoint]]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[is_port $pin] || [get_property $pin direction] ne "output"} continue
            lappend path [format "%s(%s)@%.1f" [owner $pin] [get_property [$pin instance] ref_name] \
                [distance [pin_place $pin] $place]]
        }
    }

    # Every startpoint, placed at its nearest output pin in the cone
    set sources {}
    set resets  {}
    set distant {}
    foreach start [all_fanin -to $port -flat -startpoints_only] {
        set name [owner $start]
        if {[dict exists $outputs $name]} {
            set far [tcl::mathfunc::min {*}[lmap pin [dict get $outputs $name] { distance [pin_place $pin] $place }]]
        } else {
            set far [distance [pin_place $start] $place]
        }
        lappend sources [format "%s@%.1f" $name $far]
        set reset [is_reset_name $name]
        if {!$reset && $far <= $::far_limit} continue

        set source_slack -
        set source_ends [find_timing_paths -from $start -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $source_ends]} {
            set source_slack [picoseconds [get_property [lindex $source_ends 0] slack]]
        }
        set entry [format "%s@%.1f/%s" $name $far $source_slack]
        if {$reset} {
            lappend resets $entry
        } else {
            lappend distant $entry
        }
    }

    # A port whose cone the timer cuts at a tie cell holds a constant
    set kind  data
    set cells [llength [lmap name [dict keys $outputs] { expr {[get_ports -quiet $name] eq "" ? $name : [continue]} }]]
    if {!$cells} {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        set kind  [expr {$value in {0 1} ? "constant $value" : "untraced"}]
        set sources {}
    }

    set reset_nets [lsort [lmap net [dict keys $nets] { expr {[is_reset_name $net] ? $net : [continue]} }]]
    list [get_full_name $port] $kind $clock {*}$place $slack $worst [join $path "; "] $cells \
        [join $sources "; "] [join $resets "; "] [join $distant "; "] [join $reset_nets "; "]
}

# ============================================================================
# Table
# ============================================================================

set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[is_port $source] && [get_property $source direction] eq "output"} {
            lappend forwarded [get_full_name $source]
        }
    }
}

set table [open $::env(PORT_TRACE_TABLE).new w]
puts $table [join {port kind clock x_um y_um setup_ps worst_start worst_path cone_cells startpoints
                   reset_sources far_sources reset_nets} \t]
set count 0
foreach port [lsort -dictionary -index 0 [lmap port [all_outputs] { list [get_full_name $port] $port }]] {
    set port [lindex $port 1]
    if {[get_full_name $port] in $forwarded} {
        set row [clock_port_row $port]
    } else {
        set row [data_port_row $port]
    }
    lassign $row name kind clock x y
    set row [lreplace $row 3 4 [format %.3f $x] [format %.3f $y]]
    puts $table [join [lmap field $row { expr {$field eq "" ? "-" : $field} }] \t]
    incr count
}
close $table

if {!$count} {
    error "no output port found"
}
file rename -force $::env(PORT_TRACE_TABLE).new $::env(PORT_TRACE_TABLE)
puts "port trace: $count output ports in $::env(PORT_TRACE_TABLE)"
