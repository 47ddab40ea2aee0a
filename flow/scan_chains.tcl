# ----------------------------------------------------------------------------
# scan_chains.tcl   scan chain table of a final database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_CHAINS_DB)

set block  [ord::get_db_block]
set design [$block getName]

# ============================================================================
# Tracing
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port or cell output at the head of a clock net, through buffers,
# inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return ""
}

# Scan elements that a net reaches through buffers and inverters, each as
# {kind inst input output bits inversions}.  Loads of other pins are
# functional and are passed over.
proc chain_loads {net end_port} {
    set found {}
    set todo  [list [list $net 0]]
    set seen  {}
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $end_port} {
                lappend found [list end NULL {} {} 0 $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list block $inst $pin "scan_out\[$bit\]" 0 $inversions]
            } elseif {[string match SDF* $master] && $pin eq "SI"} {
                set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
                lappend found [list flop $inst SI $output 1 $inversions]
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                lappend found [list lockup $inst D Q 0 $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend todo [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# ============================================================================
# Chains
# ============================================================================

set chains  {}
set chained [dict create]
set index   0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
    set end_port "scan_out\[$index\]"
    if {[$block findBTerm $end_port] eq "NULL"} {
        error "$design has scan_in\[$index\] but no $end_port"
    }
    set net      [[$block findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    set roots    {}
    while {1} {
        set loads [chain_loads $net $end_port]
        if {[llength $loads] != 1} {
            error "chain $index: net [$net getName] reaches [llength $loads] scan elements"
        }
        lassign [lindex $loads 0] kind inst input output bits inversions
        if {$kind eq "end"} {
            set end_inversions $inversions
            break
        }
        set name [$inst getName]
        set key  [expr {$kind eq "block" ? "$name/$input" : $name}]
        if {[dict exists $chained $key]} {
            error "chain $index: $name/$input is reached twice"
        }
        dict set chained $key $index
        if {$kind eq "flop"} {
            dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
        }
        lappend elements [list $kind $inversions $name [[$inst getMaster] getName] $input $output $bits]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            error "chain $index: $name drives no net from $output"
        }
    }
    lappend chains [list $index [dict keys $roots] $elements $end_inversions]
    incr index
}
if {$index == 0} {
    error "$design has no scan_in port"
}

# Every scan flop is on a chain, but spare cells, which stay outside
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
    } elseif {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $name]} {
        error "scan flop $name is on no chain"
    }
}

# ============================================================================
# Blocks
# ============================================================================

# A block's chain enters as one element, whose bits and inversions are read
# from the block's own table.
set block_chains [dict create]
if {[info exists ::env(SCAN_CHAINS_BLOCKS)]} {
    foreach path $::env(SCAN_CHAINS_BLOCKS) {
        set file [open $path]
        set owner ""
        foreach line [split [read $file] "\n"] {
            if {[regexp {^design\s+(\S+)} $line -> owner]} {
                continue
            }
            if {[regexp {^chain (\d+) .* length (\d+) .* inversions (\d+)} $line -> bit length inversions]} {
                dict set block_chains $owner $bit [list $length $inversions]
            }
        }
        close $file
    }
}

proc block_chain {master bit} {
    if {![dict exists $::block_chains $master $bit]} {
        error "no chain table gives chain $bit of block $master"
    }
    dict get $::block_chains $master $bit
}

# ============================================================================
# Chain table
# ============================================================================

set table [open $::env(SCAN_CHAINS_FILE) w]
puts $table "# [string repeat - 76]"
puts $table "# [file tail $::env(SCAN_CHAINS_FILE)]   scan chains of $design in shift order"
puts $table "# [string repeat - 76]"
puts $table ""
puts $table [format "%-14s %s" design $design]
puts $table [format "%-14s %s" shift_clock $::env(SCAN_CHAINS_SHIFT_CLOCK)]
puts $table [format "%-14s %s" mode "shift test_mode 1 scan_en 1"]
puts $table [format "%-14s %s" mode "capture test_mode 1 scan_en 0"]
puts $table [format "%-14s %d" chains [llength $chains]]
puts $table [format "%-14s %d" spare_cells $spares]
foreach chain $chains {
    lassign $chain index roots elements end_inversions
    set length  0
    set lockups 0
    set parity  $end_inversions
    foreach element $elements {
        lassign $element kind inversions name master input output
        incr parity $inversions
        switch $kind {
            flop {
                incr length
                incr parity [expr {$output eq "QN"}]
            }
            lockup {
                incr lockups
            }
            block {
                lassign [block_chain $master [string range $input 8 end-1]] bits inner
                incr length $bits
                incr parity $inner
            }
        }
    }
    puts $table ""
    puts $table [format "chain %d  scan_in\[%d\]  scan_out\[%d\]  clock %s  length %d  lockups %d  inversions %d" \
        $index $index $index [join [lsort $roots] ,] $length $lockups $parity]
    puts $table [format "# %-6s %-6s %-4s %-60s %-22s %-12s %-12s %s" position kind path instance master input output bits]
    set position 0
    foreach element $elements {
        lassign $element kind inversions name master input output bits
        if {$kind eq "block"} {
            set bits [lindex [block_chain $master [string range $input 8 end-1]] 0]
        }
        incr position
        puts $table [format "  %-6d %-6s %-4d %-60s %-22s %-12s %-12s %s" \
            $position $kind $inversions [string map {\\ ""} $name] $master $input $output $bits]
    }
    puts $table [format "  %-6s %-6s %-4d %s" end port $end_inversions "scan_out\[$index\]"]
}
close $table

# ============================================================================
# DEF scan chains
# ============================================================================

set section [open $::env(SCAN_CHAINS_DEF) w]
puts $section "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
    lassign $chain index roots elements
    puts $section "  - chain_$index"
    puts $section "    + START PIN scan_in\[$index\]"
    puts -nonewline $section "    + ORDERED"
    foreach element $elements {
        lassign $element kind inversions name master input output bits
        set bits_field ""
        if {$kind eq "block"} {
            set bits_field " ( BITS [lindex [block_chain $master [string range $input 8 end-1]] 0] )"
        }
        puts -nonewline $section "\n      $name ( IN $input ) ( OUT $output )$bits_field"
    }
    puts $section "\n    + STOP PIN scan_out\[$index\] ;"
}
puts $section "END SCANCHAINS"
close $section

puts "Scan chains of $design: [llength $chains], [dict size $chained] elements, spare cells $spares"
