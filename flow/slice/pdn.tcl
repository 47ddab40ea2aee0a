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

# Rails on M1 and M2 under every row, M5 straps across them and M6 straps
# that carry the supply pins for the top's M7.  The slice's share of the
# drop is only 0.5%, so the M5 straps stand at half the usual pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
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
