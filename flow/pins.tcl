# ----------------------------------------------------------------------------
# pins.tcl   signal pins at fixed places, group by group
# ----------------------------------------------------------------------------

# Each group lists its ports in order from its first pin, which stands at
# the given place along its edge.  The pins follow one another at the pitch
# given, and each bus is taken from bit 0 up.
proc place_pin_groups {groups pitch depth} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set east  [expr {[$die xMax] / double($dbu) - $depth / 2.0}]
    set north [expr {[$die yMax] / double($dbu) - $depth / 2.0}]
    set placed {}

    foreach {group edge layer first patterns} $groups {
        set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
        set index 0
        foreach pattern $patterns {
            set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
            if {$names eq {}} {
                error "pin group $group: no port matches $pattern"
            }
            foreach name $names {
                set along [expr {$first + $index * $pitch}]
                switch $edge {
                    east  { place_pin -pin_name $name -layer $layer -location [list $east $along] \
                                -pin_size [list $depth $width] }
                    north { place_pin -pin_name $name -layer $layer -location [list $along $north] \
                                -pin_size [list $width $depth] }
                    default { error "pin group $group: no pins are planned on the $edge edge" }
                }
                lappend placed $name
                incr index
            }
        }
    }

    # every signal port in one group
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set net  [[$block findBTerm $name] getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $placed $name] < 0} {
            error "port $name is in no pin group"
        }
    }
    if {[llength $placed] != [llength [lsort -unique $placed]]} {
        error "a port stands in two pin groups"
    }
}
