# ----------------------------------------------------------------------------
# check_slice.tcl   placed slice constraints, macros and supply
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] slice]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(CHECK_DB)
source $flow_dir/libraries.tcl

set block    [ord::get_db_block]
set failures {}

proc microns {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box other} {
    expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}

# ============================================================================
# Constraints
# ============================================================================

# A line that matches no object is only a warning when read, so every
# warning printed while reading counts as a fault.
tee -variable sdc_messages [list read_sdc $::env(SLICE_SDC)]
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "constraints: [string trim $line]"
    }
}

# Unconstrained endpoints, ports without delays, unclocked registers and
# loops.
tee -variable setup_messages {check_setup -verbose}
foreach line [split $setup_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "setup: [string trim $line]"
    }
}

# ============================================================================
# Macros
# ============================================================================

# A macro must be fixed, lie inside the core on the site grid, overlap no
# other macro and have no row under it.
set core       [$block getCoreArea]
set rows       [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set macros     {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    lappend failures "macros: none found"
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isFixed]} {
        lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend failures "macro $name at x [microns [$box xMin]] is off the site grid"
    }
    foreach other $macros {
        if {[string compare $name [$other getName]] < 0 && [overlaps $box [$other getBBox]]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    foreach row $rows {
        if {[overlaps $box [$row getBBox]]} {
            lappend failures "macro $name lies over row [$row getName]"
            break
        }
    }
}

# ============================================================================
# Supply
# ============================================================================

# Every supply pin of every cell and macro is on a net.
set open_pins 0
set example   ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$open_pins} {
    lappend failures "supply: $open_pins pins on no net, such as $example"
}

# Cells are not yet on their rows, so the grid is checked as at the
# floorplan: rails, straps, macro pins and ports in one piece per net.
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets [$net getName]
    }
}
if {[llength $supply_nets] < 2} {
    lappend failures "supply: nets found are {$supply_nets}"
}
foreach net $supply_nets {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: grid of $net is broken ($message)"
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FAIL $failure"
}
puts [format "Macros %d, supply nets %s" [llength $macros] $supply_nets]
if {[llength $failures]} {
    error "placed slice check failed with [llength $failures] faults"
}
puts "Placed slice check passed"
