# ----------------------------------------------------------------------------
# scan_swap.tcl   replace the top's flip-flops by scan twins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(TOP_RESULTS)
read_db $results/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Scan enable
# ============================================================================

# The port already drives the slices' scan_en pins.
set scan_enable [$block findBTerm scan_en]
set enable_net  [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

# SDFHxN has the pins of DFFHQNxN plus SE and SI, so each flop is rebuilt
# under its own name on the same nets.  The first stage of a synchronizer
# stays a plain flop outside the chains, and the reset synchronizers keep
# their asynchronous flops, which have no scan twin.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match DFFASRH* $master]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        continue
    }
    if {[string match *sync_stage1* $name]} {
        incr kept
        continue
    }
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
puts "Scan flops $swapped, flops kept out of the chains $kept"

# ============================================================================
# Clock gate test enables
# ============================================================================

# Synthesis ties the test enable of each gate that it builds low.  Joined to
# scan_en, every gate passes the clock through the whole shift.
set joined 0
set ties   {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] has no test enable net"
    }
    if {[$net getName] eq [$enable_net getName]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $enable_net
    dict set ties [$driver getName] $net
    incr joined
}

# Tie cells left without a load go with their nets.
set removed 0
dict for {name net} $ties {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
    }
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
    incr removed
}
puts "Clock gate test enables joined to scan_en $joined, tie cells removed $removed"

write_db  $results/scan_swap.odb
write_def $results/scan_swap.def
