# ----------------------------------------------------------------------------
# flat_timing.tcl   top and slices timed flat at one corner
# ----------------------------------------------------------------------------

set corner        $::env(FLAT_CORNER)
set results       $::env(FLAT_DIR)
set platform      $::env(PLATFORM_DIR)
set top_design    $::env(FLAT_TOP)
set slice_design  $::env(SLICE_TOP)
set views_dir     [file normalize [file dirname [info script]]/../views]
set interfaces    [file normalize [file dirname [info script]]/flat_interfaces.tcl]
set slice_sdc_dir [file dirname [file normalize $::env(SLICE_SDC)]]
set modes         {func shift}
set groups        {overall frontend broadcast merge scan slices}
set path_count    20
set all_paths     100000000

set_thread_count $::env(FLAT_THREADS)
file mkdir $results

# ============================================================================
# Timing views of one corner
# ============================================================================

# Only this corner's views are read.  With two corners in one session the
# latencies of the generated clocks mix between them.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
set vt_list    [lsort -unique [concat $::env(TOP_VT) $::env(SLICE_VT)]]
set sram_cells {fakeregfile_64x64 fakeram_256x64 fakeram_256x128}

foreach vt $vt_list {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner_tag}_nldm_$date.lib.gz
    }
}

# The SRAMs have one typical view, read at every corner.
foreach sram $sram_cells {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $views_dir/rf_frontend_$corner.lib

# ============================================================================
# Netlists
# ============================================================================

# Fillers and taps have no timing view and link as empty cells.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)

# ============================================================================
# Parasitics
# ============================================================================

# Each level reads the parasitics of its own sign-off run at this corner,
# so that flat figures rest on the extraction that sign-off judges.  The
# flow's own extraction read hold at the top 11 ps better (R18).
set spef_files {}
foreach level {TOP SLICE} {
    set variable FLAT_${level}_SPEF_$corner
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "missing sign-off parasitics for $level at $corner ($variable)"
    }
    dict set spef_files $level $::env($variable)
}

# Linking again drops every constraint, so each mode starts from the bare
# netlist and reads the parasitics anew.
proc link_flat {} {
    link_design $::top_design
    read_spef [dict get $::spef_files TOP]
    set ::slices [get_cells -filter "ref_name == $::slice_design" *]
    foreach instance $::slices {
        read_spef -path [get_full_name $instance] [dict get $::spef_files SLICE]
    }
}

# ============================================================================
# Slice constraints inside each copy
# ============================================================================

# Exceptions and derates hold inside every copy.  Clocks, port budgets,
# drivers, loads and test constants come from the top, whose case analysis
# reaches the slice pins.
set applied_commands  {set_false_path set_multicycle_path set_max_delay set_min_delay
                       set_disable_timing set_timing_derate}
set boundary_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                       set_clock_transition set_input_delay set_output_delay set_input_transition
                       set_driving_cell set_load set_case_analysis}
set object_options    {-from -rise_from -fall_from -through -rise_through -fall_through
                       -to -rise_to -fall_to}

# Commands of an SDC file and of the SDC files it sources, as
# {file line command}.  Other sourced files hold helper procedures, which
# the top's SDC has already loaded.
proc sdc_commands {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set commands {}
    set text     ""
    set number   0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            set first $number
        }
        append text $line \n
        if {![info complete $text] || [string match {*\\} $line]} {
            continue
        }
        set command [string trim $text]
        set text ""

        if {[regexp {^source\s+(.+)$} $command -> argument]} {
            set script [info script]
            info script $file
            set sourced [subst $argument]
            info script $script
            if {[file extension $sourced] eq ".sdc"} {
                lappend commands {*}[sdc_commands $sourced]
            }
            continue
        }
        lappend commands [list [file tail $file] $first $command]
    }
    return $commands
}

# The commands to apply, with only those variables that they read.
proc slice_plan {file} {
    set plan   {}
    set needed {}
    foreach entry [lreverse [sdc_commands $file]] {
        set command [lindex $entry 2]
        regexp {^(\S+)} $command -> name
        if {$name eq "set"} {
            regexp {^set\s+(\w+)} $command -> variable
            if {$variable ni $needed} {
                continue
            }
        } elseif {$name in $::boundary_commands} {
            continue
        }
        foreach {match variable} [regexp -all -inline {\$\{?(\w+)} $command] {
            lappend needed $variable
        }
        set plan [linsert $plan 0 $entry]
    }
    return $plan
}

namespace eval ::slice_sdc {
    variable instance ""
    variable outcome  ""
    variable first    1
    variable cache    {}
    variable launch   {}
    variable queue    {}
    variable record   0
}

# Holds a command until every copy's objects are found.  A search given
# with it is the path that the command must match.
proc ::slice_sdc::defer {command arguments {search {}}} {
    variable queue
    variable record
    variable outcome
    lappend queue [list $record $command $arguments $search]
    set outcome applied
}

# Ports of the slice are the copy's hierarchical pins.  Brackets in a
# pattern are bus indices, not character classes.
proc instance_pins {instance patterns {direction ""}} {
    set found {}
    foreach pin [get_pins -of_objects $instance] {
        if {$direction ne "" && [get_property $pin direction] ne $direction} {
            continue
        }
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] [get_name $pin]]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

proc ::slice_sdc::get_ports {args} {
    variable instance
    set patterns {}
    foreach argument $args {
        if {![string match -* $argument]} {
            lappend patterns {*}$argument
        }
    }
    instance_pins $instance $patterns
}

proc ::slice_sdc::all_inputs {args} {
    variable instance
    instance_pins $instance * input
}

proc ::slice_sdc::all_outputs {args} {
    variable instance
    instance_pins $instance * output
}

# Register clock pins by clock and top-level instance, found once a mode.
proc ::slice_sdc::launch_pins {clocks} {
    variable instance
    variable launch
    set found {}
    foreach clock [expr {[llength $clocks] ? $clocks : [all_clocks]}] {
        set name [get_name $clock]
        if {![dict exists $launch $name]} {
            set pins {}
            foreach pin [all_registers -clock $clock -clock_pins] {
                dict lappend pins [lindex [split [get_full_name $pin] /] 0] $pin
            }
            dict set launch $name $pins
        }
        set instance_name [get_full_name $instance]
        if {[dict exists $launch $name $instance_name]} {
            lappend found {*}[dict get $launch $name $instance_name]
        }
    }
    return [lsort -unique $found]
}

# Cells, nets or instances of one library cell in the copy, found once.
proc ::slice_sdc::members {key query} {
    variable cache
    if {![dict exists $cache $key]} {
        dict set cache $key [uplevel 1 $query]
    }
    dict get $cache $key
}

proc ::slice_sdc::clocks_only {objects} {
    foreach object $objects {
        if {[sta::object_type $object] ne "Clock"} {
            return 0
        }
    }
    return 1
}

# A path exception whose lists name only clocks would act on the whole
# design, so its launch side is narrowed to the copy's registers.  It
# matches when every list finds objects and, in the first copy, a path of
# either check runs between them.  The copies share one netlist.
proc ::slice_sdc::path_exception {command arguments} {
    variable outcome
    variable first
    set options  {}
    set search   {}
    set position 0
    while {$position < [llength $arguments]} {
        set argument [lindex $arguments $position]
        if {$argument in $::object_options} {
            set objects [lindex $arguments [incr position]]
            if {![llength $objects]} {
                set outcome unmatched
                return
            }
            lappend search $argument $objects
        } else {
            lappend options $argument
        }
        incr position
    }

    set only_clocks 1
    foreach {option objects} $search {
        if {![clocks_only $objects]} {
            set only_clocks 0
        }
    }
    if {$only_clocks} {
        set launch_index -1
        foreach option {-from -rise_from -fall_from} {
            set index [lsearch -exact $search $option]
            if {$index >= 0 && $index % 2 == 0} {
                set launch_index $index
            }
        }
        if {$launch_index < 0} {
            set search [linsert $search 0 -from {}]
            set launch_index 0
        }
        set pins [launch_pins [lindex $search $launch_index+1]]
        if {![llength $pins]} {
            set outcome unmatched
            return
        }
        lset search $launch_index+1 $pins
    }

    defer $command [concat $options $search] [expr {$first ? $search : {}}]
}

# A derate without objects covers the copy's cells and nets, and one on
# library cells covers their instances in the copy.
proc ::slice_sdc::derate {arguments} {
    variable outcome
    set flags   {}
    set objects {}
    foreach argument $arguments {
        if {[string match -* $argument] || [string is double -strict $argument]} {
            lappend flags $argument
        } else {
            set objects $argument
        }
    }

    set cell_type  [expr {"-cell_delay" in $flags || "-cell_check" in $flags}]
    set net_type   [expr {"-net_delay" in $flags}]
    set cell_flags [lsearch -all -inline -not -exact $flags -net_delay]
    set net_flags  [lsearch -all -inline -not -regexp $flags {^-cell_(delay|check)$}]

    set targets {}
    if {![llength $objects]} {
        if {$cell_type || !$net_type} {
            lappend targets $cell_flags [members cells {get_cells -hierarchical *}]
        }
        if {$net_type || !$cell_type} {
            lappend targets $net_flags [members nets {get_nets -hierarchical *}]
        }
    } elseif {[sta::object_type [lindex $objects 0]] eq "LibertyCell"} {
        set cells {}
        foreach library_cell $objects {
            set name [get_name $library_cell]
            lappend cells {*}[members cell_$name {get_cells -hierarchical -filter "ref_name == $name" *}]
        }
        lappend targets $flags $cells
    } else {
        lappend targets $flags $objects
    }

    foreach {target_flags target} $targets {
        if {![llength $target]} {
            set outcome unmatched
            return
        }
    }
    foreach {target_flags target} $targets {
        defer set_timing_derate [concat $target_flags [list $target]]
    }
}

foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc ::slice_sdc::$command {args} "path_exception $command \$args"
}

proc ::slice_sdc::set_timing_derate {args} {
    derate $args
}

proc ::slice_sdc::set_disable_timing {args} {
    variable outcome
    set objects [lindex $args end]
    if {![llength $objects]} {
        set outcome unmatched
        return
    }
    defer set_disable_timing $args
}

# Applies one mode's slice constraints to every copy, as
# {instance file:line outcome}.
proc apply_slice_constraints {mode} {
    set plan    [slice_plan $::slice_sdc_dir/${::slice_design}_$mode.sdc]
    set records {}
    set ::slice_sdc::launch {}
    set ::slice_sdc::queue  {}
    set ::slice_sdc::first  1
    foreach instance $::slices {
        set name [get_full_name $instance]
        set ::slice_sdc::instance $instance
        set ::slice_sdc::cache    {}
        current_instance $name
        foreach entry $plan {
            lassign $entry file line command
            regexp {^(\S+)} $command -> verb
            if {$verb ni $::applied_commands && $verb ne "set"} {
                puts "Slice constraint $file:$line in $name is neither an exception nor a boundary setting"
                lappend records [list $name $file:$line unsupported]
                continue
            }
            set ::slice_sdc::record  [llength $records]
            set ::slice_sdc::outcome error
            if {[catch {namespace eval ::slice_sdc $command} message]} {
                puts "Slice constraint $file:$line in $name: $message"
            } elseif {$verb eq "set"} {
                continue
            }
            lappend records [list $name $file:$line $::slice_sdc::outcome]
        }
        current_instance
        set ::slice_sdc::first 0
    }

    # Every path is checked before any slice exception changes the timing.
    foreach item $::slice_sdc::queue {
        lassign $item index command arguments search
        if {[llength $search] && ![llength [find_timing_paths {*}$search -path_delay min_max -group_path_count 1]]} {
            lset records $index 2 unmatched
        }
    }
    foreach item $::slice_sdc::queue {
        lassign $item index command arguments search
        if {[lindex $records $index 2] eq "applied"} {
            $command {*}$arguments
        }
    }
    return $records
}

# ============================================================================
# Path groups
# ============================================================================

proc slice_pins {patterns} {
    set found {}
    foreach instance $::slices {
        lappend found {*}[instance_pins $instance $patterns]
    }
    return $found
}

# Each group is a list of searches.  The scan hops run through the slices'
# chain pins and into the top's lockup latches.
proc group_searches {group} {
    set slice_names [lmap instance $::slices {get_full_name $instance}]
    switch $group {
        overall {
            return {{}}
        }
        frontend {
            set macro   [get_cells -filter "ref_name == rf_frontend" *]
            set outputs {}
            set inputs  {}
            foreach pin [get_pins -of_objects $macro] {
                if {[get_property $pin direction] eq "input"} {
                    lappend inputs $pin
                } elseif {![get_property $pin is_clock]} {
                    lappend outputs $pin
                }
            }
            return [list [list -through $outputs] [list -to $inputs]]
        }
        broadcast {
            return [list [list -through [slice_pins bc_*]]]
        }
        merge {
            return [list [list -through [slice_pins rpt_*]]]
        }
        scan {
            set chain_pins [slice_pins {scan_in[*] scan_out[*]}]
            set latches {}
            foreach latch [all_registers -level_sensitive -cells] {
                if {[lindex [split [get_full_name $latch] /] 0] ni $slice_names} {
                    lappend latches $latch
                }
            }
            return [list [list -through $chain_pins] [list -to $latches]]
        }
        slices {
            set clock_pins {}
            foreach pin [all_registers -clock_pins] {
                dict lappend clock_pins [lindex [split [get_full_name $pin] /] 0] $pin
            }
            set searches {}
            foreach name $slice_names {
                set pins [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : {}}]
                lappend searches [list -from $pins -to [get_cells -of_objects $pins]]
            }
            return $searches
        }
    }
}

# Worst path to each endpoint of a group, as
# {endpoint_name {slack startpoint endpoint search}}.  A search with an
# empty list would find every path, so it is left out.
proc group_endpoints {searches delay} {
    set worst {}
    foreach search $searches {
        if {{} in [dict values $search]} {
            continue
        }
        foreach end [find_timing_paths {*}$search -path_delay $delay \
                         -group_path_count $::all_paths -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} {
                continue
            }
            set endpoint [get_property $end endpoint]
            set name [get_full_name $endpoint]
            if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slack [get_property $end startpoint] $endpoint $search]
            }
        }
    }
    return $worst
}

proc slack_text {values} {
    expr {[llength $values] ? [format %.2f [tcl::mathfunc::min {*}$values]] : "none"}
}

# ============================================================================
# Modes
# ============================================================================

foreach mode $modes {
    puts "Flat timing of $mode at $corner"
    link_flat

    # The SDC's port budgets follow the propagated mean clock arrival, which
    # its helper measures only behind a built tree.
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]

    set records [apply_slice_constraints $mode]

    set report [open $results/${mode}_$corner.rpt w]
    set paths  [open $results/${mode}_${corner}_paths.txt w]
    puts $report "flat_timing mode $mode corner $corner"
    foreach record $records {
        puts $report "exception [join $record]"
    }

    foreach group $groups {
        set searches [group_searches $group]
        set fields   {}
        foreach {check delay} {setup max hold min} {
            set worst   [group_endpoints $searches $delay]
            set slacks  [lmap {name entry} $worst {lindex $entry 0}]
            set failing 0
            foreach slack $slacks {
                if {$slack < 0.0} {
                    incr failing
                }
            }
            lappend fields ${check}_ps [slack_text $slacks] ${check}_failing $failing \
                ${check}_endpoints [llength $slacks]

            # worst paths
            set ranked [lsort -real -index {1 0} -stride 2 $worst]
            set rank 0
            foreach {name entry} [lrange $ranked 0 [expr {2 * $path_count - 1}]] {
                lassign $entry slack start endpoint search
                set through {}
                foreach {option objects} $search {
                    if {$option eq "-through"} {
                        lappend through -through $objects
                    }
                }
                puts $paths [format "=== %s %s %s path %d of %d, slack %.2f ps" \
                    $mode $group $check [incr rank] [llength $slacks] $slack]
                with_output_to_variable text {
                    report_checks -path_delay $delay -from $start {*}$through -to $endpoint \
                        -format full_clock_expanded -fields {fanout slew cap} -digits 2
                }
                puts $paths $text
            }
        }
        puts $report "group $group [join $fields]"
        puts "group $group [join $fields]"
    }

    puts $report "end"
    close $report
    close $paths

    # interface figures, with the link ports moved onto the forwarded clocks
    source $interfaces
}
