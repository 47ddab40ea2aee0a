# ----------------------------------------------------------------------------
# settings.tcl   top-level layout targets by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

set frontend_inset     10.0
set frontend_keepout   10.0
set slice_channel      10.0
set spine_height       12.0
set east_margin        8.0
set least_row_margin   2.16
set target_aspect      1.68
set max_aspect_error   0.15

# ============================================================================
# Pins
# ============================================================================

set frontend_pin_layer M4

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M4
set routing_adjustment 0.2
set signal_layers      {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}

# ============================================================================
# Power grid
# ============================================================================

# The bump grid starts 25 um from the die's corner, so that the macro's
# four bumps lie on it.
set bump_origin        25.0
set bump_pitch         40.0
set bump_length        16.0
set pin_strap_margin   0.5

# ============================================================================
# Scan
# ============================================================================

set core_chains        7
set ring_chains        1
set lockup_master      DLLx1_ASAP7_75t_R

# ============================================================================
# Spare cells
# ============================================================================

# Every register of the top must lie within spare_reach of a group, and
# each unit region gets one at its middle.  Groups are sited for
# spare_margin less, since legalization moves their cells, and stand half
# a group's length (spare_clearance) clear of the keep-out.
set spare_reach        60.0
set spare_margin       10.0
set spare_grid         2.0
set spare_vt           LVT
set spare_cells        {inv1 INVx1 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1
                        aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 ao22 AO22x1 flop SDFHx1}
set spare_high_inputs  {nand2 aoi22 ao22 xor2}
set spare_regions      {capture west_column spine_0 spine_1 spine_2 link}
set spare_clearance    3.0

# ============================================================================
# Placement
# ============================================================================

set capture_depth      8.0
set capture_margin     2.0
set capture_cells      {u_fe_capture.* u_agc.* u_clock_reset.u_core_clock_mux.* u_clock_reset.u_interface_clock_buffer.*
                        u_clock_reset.u_core_reset_sync.*}
set west_column_cells  {u_top_regs.* u_epoch_timer.*}
set region_utilization 0.3
set logic_fanout       16
set logic_rounds       3
set least_region_width 10.0
set report_margin      5.0
set spine_cells        {{u_peak_merge.u_queue_west.*}
                        {u_peak_merge.u_queue_middle.* u_peak_merge.u_stage_middle.*}
                        {u_peak_merge.u_queue_east.*}}
set link_cells         {u_peak_merge.u_stage_link.* u_peak_merge.link_rst_n*}
set tap_distance       25.0
set macro_halo         0.54
set place_density      0.5
set thread_count       4

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers      {BUFx4 BUFx8 BUFx12}
set clock_root_buffer  BUFx12
set clock_wire_layer   M5
set clock_max_skew     30.0
set interface_vt       LVT
set interface_buffer   BUFx4
set forward_tap_reach  250.0
set forward_wire_cost  0.1
set forward_buffer     BUFx2
set delay_cell         HB4xp67
set delay_cell_vt      LVT

# ============================================================================
# Timing repair
# ============================================================================

# The margins cover how much worse sign-off read an endpoint than the
# flow's timer did (runs/R18, R20): 26.9 ps of setup on the long nets to the
# slices' scan inputs, and 23 to 25 ps of hold on paths from the capture
# registers, whose early branch gains nothing from the way sign-off's
# extraction lumps a long wire's load at its far end, into registers on
# the main branch, which is delayed by it.
set setup_margin       27.0
set hold_margin        25.0

# On R28's top sign-off read hold from a capture register into the
# broadcast's first stage 24.7 ps below the ECO stage (+0.4 against +25.1
# ps at FF), nearly the whole margin.  The ECO stage repairs the capture
# registers' loads with 15 ps more than the SDC's hold uncertainty, so that
# about 15 ps are left at sign-off.
set capture_hold_extra    15.0
set sdc_hold_uncertainty  10.0

# Options of hold repair that only the router in use takes come from its
# hook file.
set hold_options       {}

# ============================================================================
# Detailed routing and fill
# ============================================================================

set route_time_limit   3600
set filler_cells       {FILLER FILLERxp5}

# ============================================================================
# ECO
# ============================================================================

# Detailed routing that stops on a pin without access runs at most this
# many times, each time with the wires of those pins' nets destroyed.
set eco_route_attempts 3
