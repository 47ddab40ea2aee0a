# ----------------------------------------------------------------------------
# pdn.tcl   slice power grid from M1 rails to M6 pins
# ----------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set results $::env(SLICE_RESULTS)
read_db $results/scan_swap.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# An M5 strap that crosses an SRAM's M4 supply stripe within a quarter of a
# micron of the SRAM's pin edge drops its via next to the pins, 23 nm from
# the signal wires there (M4.S.2).  The straps' offset is the first on the
# site grid from 0.3 um that keeps every pair of straps clear of that band
# at every fake RAM.
proc strap_offset {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set bands {}
    foreach inst [$block getInsts] {
        if {![string match fakeram_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            lappend bands [list [expr {[$box xMax] / double($dbu) - 0.25}] [expr {[$box xMax] / double($dbu)}]]
        } else {
            lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) + 0.25}]]
        }
    }
    set origin [expr {[$core xMin] / double($dbu)}]
    for {set step 0} {$step < 50} {incr step} {
        set offset [expr {0.3 + 0.054 * $step}]
        set clear 1
        foreach band $bands {
            lassign $band low high
            set first [expr {int(floor(($low - $origin - $offset - 0.312) / 2.7))}]
            for {set k $first} {$k <= $first + 2} {incr k} {
                set left  [expr {$origin + $offset + 2.7 * $k}]
                set right [expr {$left + 0.312}]
                if {$right > $low && $left < $high} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            puts [format "M5 strap offset %.3f um" $offset]
            return $offset
        }
    }
    error "no M5 strap offset keeps the straps clear of the SRAM pin edges"
}

# Rails on M1 and M2 under every row, M5 straps across them and M6 straps
# that carry the supply pins for the top's M7.  The slice's share of the
# drop is only 0.5%, so the M5 straps stand at half the usual pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset [strap_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# Each SRAM's supply lies on horizontal M4 stripes across its whole width.
# The core's M5 straps run on over the SRAMs and drop a via onto every
# stripe they cross.  Straps that only graze a stripe's end get none, which
# the grid reports and which is harmless.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} \
    -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# The register file draws its supply and the assumed memory power through
# a narrow block, and at the core's pitch its centre dropped 0.78%.  M5
# straps at 0.6 um in place of 2.7 um over it bring its own share under 0.3%.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells {fakeregfile_.*} \
    -halo $macro_halo
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch $regfile_strap_pitch -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

pdngen

write_db  $results/pdn.odb
write_def $results/pdn.def
