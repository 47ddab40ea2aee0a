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

set pin_hor_layer      M4
set pin_ver_layer      M5
set frontend_pin_layer M4

# ============================================================================
# Routing
# ============================================================================

set min_routing_layer  M2
set max_routing_layer  M7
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

# ============================================================================
# Scan
# ============================================================================

set core_chains        7
set ring_chains        1
set lockup_master      DLLx1_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

set capture_depth      8.0
set capture_margin     2.0
set capture_cells      {u_fe_capture.* u_agc.* u_clock_reset.u_core_clock_mux.* u_clock_reset.u_interface_clock_buffer.*}
set west_column_cells  {u_top_regs.* u_epoch_timer.*}
set region_utilization 0.3
set least_region_width 10.0
set report_margin      5.0
set spine_cells        {{u_peak_merge.u_queue_west.*}
                        {u_peak_merge.u_queue_middle.* u_peak_merge.u_stage_middle.*}
                        {u_peak_merge.u_queue_east.*}}
set link_cells         {u_peak_merge.u_stage_link.*}
set tap_distance       25.0
set macro_halo         0.54
set place_density      0.5
set thread_count       4
