# ----------------------------------------------------------------------------
# sram_paths.tcl   SRAM read, write and clock-gate enable slacks, one corner
# ----------------------------------------------------------------------------
#
# Times the final slice in the functional mode at the corner given in
# SLICE_CORNERS, with extracted wires, 5% OCV and the SDC's uncertainty, and
# writes for each SRAM the worst setup and hold slack of its write side (paths
# into its inputs), of its read side (paths from its read data) and of its
# clock gate's enable, with the clock arrival at its clock pin.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
set corner  $::env(SLICE_CORNERS)
if {[llength $corner] != 1} {
    error "one corner a session, not '$corner'"
}
read_db $results/final.odb
source $flow_dir/libraries.tcl

set ::clock_tree_built 1
read_sdc $::env(SLICE_FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

proc worst {pins property} {
    set value ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$value eq "" || $slack < $value} {
            set value $slack
        }
    }
    if {$value eq ""} {
        return "-"
    }
    format %.1f $value
}

set block [ord::get_db_block]
set rows  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name    [$inst getName]
    set inputs  [get_pins -quiet $name/*_in*]
    set outputs [get_pins -quiet $name/rd_out*]
    set clock   {}
    set gate    ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        lappend clock [get_pins $name/[[$iterm getMTerm] getName]]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                set gate [get_pins [[$other getInst] getName]/ENA]
            }
        }
    }
    if {![llength $inputs] || ![llength $clock]} {
        error "$name: no input or clock pins found"
    }
    lappend rows [list [string map {\\ {}} $name] \
        [format %.1f [get_property [lindex $clock 0] arrival_max_rise]] \
        [worst $inputs slack_max] [worst $inputs slack_min] \
        [worst $outputs slack_max] [worst $outputs slack_min] \
        [expr {$gate eq "" ? "-" : [worst $gate slack_max]}] \
        [expr {$gate eq "" ? "-" : [worst $gate slack_min]}]]
}
set rows [lsort -index 0 $rows]

set report [open $::env(SRAM_PATHS_REPORT) w]
puts $report "# corner $corner, mode func, slacks in ps; write = paths into the SRAM, read = paths from rd_out, enable = the clock gate's enable"
puts $report [format "%-44s %8s %9s %9s %9s %9s %9s %9s" sram clock \
    write_set write_hold read_set read_hold ena_set ena_hold]
foreach row $rows {
    puts $report [format "%-44s %8s %9s %9s %9s %9s %9s %9s" {*}$row]
}
close $report
