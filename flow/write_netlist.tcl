# ----------------------------------------------------------------------------
# write_netlist.tcl   netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(NETLIST_DB)

set block [ord::get_db_block]

# ============================================================================
# Cells without function
# ============================================================================

# Taps and end caps carry supply pins only and have no logic view.
set physical_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name in $physical_cells} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_cells $name
    }
}

# ============================================================================
# Netlists
# ============================================================================

write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)

# The copy leaves out the ports named in NETLIST_DROP_PORTS, for a
# comparison with a design that lacks them.  The nets stay, unread.
if {[info exists ::env(NETLIST_COPY)]} {
    set dropped 0
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                odb::dbBTerm_destroy $bterm
                incr dropped
                break
            }
        }
    }
    puts "Ports left out of the copy: $dropped"
    write_verilog -remove_cells $physical_cells $::env(NETLIST_COPY)
}
