# ----------------------------------------------------------------------------
# settings.tcl   slice layout targets by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# An aspect of 1.24 comes to 1.241 on the site and row grid, no longer
# than the 1.250 of releases 1.0 and 1.1.
set core_utilization   52.0
set target_aspect      1.24
set max_aspect         1.3
set core_margin        0.54
set macro_gap          4.32
set macro_halo         2.0
set back_to_back_gap   0.216
set tap_distance       25.0
set north_band         10.0

# A frozen outline keeps its size whatever the netlist, and its utilization
# then follows from the cell area.  Release 1.2 sizes the core from the
# utilization, for which the sizes are zero.
set frozen_core_width  0
set frozen_core_height 0

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer  M2
set max_routing_layer  M6
set min_clock_layer    M4
set routing_adjustment 0.2
set supply_pin_layer   M6
set regfile_strap_pitch 0.6

# ============================================================================
# Scan
# ============================================================================

set core_chains        7
set ring_chains        1

# ============================================================================
# Spare cells
# ============================================================================

# Every standard cell must lie within spare_reach of a group.  Groups are
# sited for spare_margin less, since legalization moves their cells.
set spare_reach        30.0
set spare_margin       5.0
set spare_grid         2.0
set spare_vt           LVT
set spare_cells        {inv1 INVx1 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
                        aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1 flop SDFHx1}
set spare_high_inputs  {nand2 aoi22 ao22 xor2}
set spare_regions      {}

# ============================================================================
# Placement
# ============================================================================

set place_density      0.62
set thread_count       4

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers      {BUFx4 BUFx8 BUFx12}
set clock_root_buffer  BUFx12
set clock_wire_layer   M5
set clock_max_skew     30.0
set ring_delay_buffer  BUFx2

# The tree stage aims each SRAM's lead at 65 ps on its own estimates, which
# comes to 44 to 71 ps on the routed slice (runs/R24).  The nearest taps
# alone gave lane 0's power RAM 83.3 ps estimated and 75.4 ps routed, over
# the planned 35 to 75 ps (runs/R28).  A tap whose estimated lead leaves
# the range below costs 10 ps a picosecond beyond it.  The range's foot
# is raised by 10 ps, since an estimate came out up to 8.1 ps above the
# routed lead.  Each tap is tried with three buffer sizes, as a weaker
# buffer on a long branch delays the RAM's clock.
set sram_clock_lead    65.0
set sram_lead_range    {45.0 75.0}
set sram_lead_penalty  10.0
set sram_clock_buffer  BUFx12
set sram_clock_gate    ICGx4
set sram_tap_buffer    BUFx12
set sram_tap_buffers   {BUFx12 BUFx8 BUFx4}
set sram_tap_wire_cost 0.1
set sram_tap_reach     200.0

# ============================================================================
# Timing repair
# ============================================================================

# Flat timing across both levels reads hold inside a slice some 5 ps worse
# than the slice's own views, so the slice keeps that much more margin.
set setup_margin       10.0
set hold_margin        12.0

# Options of hold repair that only the router in use takes come from its
# hook file.
set hold_options       {}

# ============================================================================
# Routing and fill
# ============================================================================

set route_time_limit   3600
set filler_cells       {FILLER FILLERxp5}

# ============================================================================
# ECO
# ============================================================================

# Detailed routing that stops on a pin without access runs at most this
# many times, each time with the wires of those pins' nets destroyed.
set eco_route_attempts 3
