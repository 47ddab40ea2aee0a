# ---------------------------------------------------------------------------
# lindyhop_acq.sdc   top-level timing constraints, ps and fF
# ---------------------------------------------------------------------------

# ===========================================================================
# Mode
# ===========================================================================

# Sign-off names the mode (func or shift).  The layout flow names none and
# leaves test_mode and scan_en free, so that functional and shift paths are
# timed and repaired together.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
set functional [expr {$sdc_mode ne "shift"}]
set shifting   [expr {$sdc_mode ne "func"}]

set core_period    954.6
set ring_period    10000.0
set scan_period    10000.0
set scan_budget    4500.0
set idle_bound     [expr {$scan_period - $scan_budget}]

# ===========================================================================
# Clocks
# ===========================================================================

# core clock
if {$functional} {
  # The front-end macro is the root of the core clock, which is no port.
  create_clock -name clk_core -period $core_period [get_pins u_frontend/clk_out]
}

# register ring clock
if {$functional} {
  create_clock -name clk_ring -period $ring_period [get_ports ring_clk]
}

# scan shift clock
if {$sdc_mode eq "flow"} {
  create_clock -name clk_scan -period $scan_period [get_ports scan_clk]
}
if {$sdc_mode eq "shift"} {
  create_clock -name clk_scan -period $scan_period [get_ports scan_clk]
}

# front-end clock in shift
if {$sdc_mode eq "shift"} {
  # The macro's own clock runs on while the chains shift, and no mux
  # passes it.  It is asynchronous to the scan clock.
  create_clock -name clk_frontend -period $core_period [get_pins u_frontend/clk_out]
}

# forwarded clocks
if {$functional} {
  create_generated_clock -name link_clk -source [get_pins u_frontend/clk_out] \
    -master_clock clk_core -divide_by 1 [get_ports link_clk]
  create_generated_clock -name mark_clk -source [get_pins u_frontend/clk_out] \
    -master_clock clk_core -divide_by 1 [get_ports mark_clk]
} else {
  create_generated_clock -name link_clk -source [get_ports scan_clk] \
    -master_clock clk_scan -divide_by 1 [get_ports link_clk]
  create_generated_clock -name mark_clk -source [get_ports scan_clk] \
    -master_clock clk_scan -divide_by 1 [get_ports mark_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# scan clock muxes
if {$sdc_mode eq "flow"} {
  # With test_mode free, the core tree's mux passes the core clock and the
  # scan clock, which never run together.
  set_clock_groups -name core_or_scan -physically_exclusive \
    -group [get_clocks {clk_core link_clk mark_clk}] -group [get_clocks clk_scan]

  # The same holds at the ring tree's mux.
  set_clock_groups -name ring_or_scan -physically_exclusive \
    -group [get_clocks clk_ring] -group [get_clocks clk_scan]
}

# ===========================================================================
# Test controls
# ===========================================================================

if {$sdc_mode eq "func"} {
  # Functional mode holds both test controls low.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "shift"} {
  # Shift mode selects the scan clock at every mux and the scan input at
  # every flop.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

if {$sdc_mode eq "flow"} {
  # test_mode changes only between test sessions, with the scan clock
  # stopped and the core reset asserted.
  set_false_path -from [get_ports test_mode]
}

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macro's interface figures are the same at every corner, so its arcs
# take the 10% that a view without corners needs.
set_timing_derate -early -cell_delay 0.90 [get_cells u_frontend]
set_timing_derate -late  -cell_delay 1.10 [get_cells u_frontend]

source /opt/signoff/sdc.tcl

# ===========================================================================
# Tracking-manager link, east edge
# ===========================================================================

set link_inputs  [get_ports trk_ready]
set link_outputs [get_ports {trk_valid trk_data[*]}]

if {$functional} {
  set outside [at_mean_arrival clk_core]
  set_input_delay  {*}$outside -max 380 $link_inputs
  set_input_delay  {*}$outside -min 0   $link_inputs
  set_output_delay {*}$outside -max 380 $link_outputs
  set_output_delay {*}$outside -min 0   $link_outputs
}

# ===========================================================================
# Time mark, north edge
# ===========================================================================

set mark_inputs [get_ports tmark]

if {$functional} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max 480 $mark_inputs
  set_input_delay {*}$outside -min 0   $mark_inputs
}

# ===========================================================================
# Register ring, north edge
# ===========================================================================

set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]

if {$functional} {
  set outside [at_mean_arrival clk_ring]
  set_input_delay  {*}$outside -max 4500 $ring_inputs
  set_input_delay  {*}$outside -min 0    $ring_inputs
  set_output_delay {*}$outside -max 4500 $ring_outputs
  set_output_delay {*}$outside -min 0    $ring_outputs
}

# ===========================================================================
# Scan chains, north edge
# ===========================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$shifting} {
  set outside [at_mean_arrival clk_scan]
  set_input_delay  {*}$outside -max $scan_budget $scan_inputs
  set_input_delay  {*}$outside -min 0            $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0            $scan_outputs
}

# scan enable
if {$sdc_mode eq "flow"} {
  set outside [at_mean_arrival clk_scan]
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$outside -min 0            [get_ports scan_en]
}

# ===========================================================================
# Ports idle in a mode
# ===========================================================================

if {$sdc_mode eq "func"} {
  # Every flop takes its functional input, so scan_in is never sampled and
  # scan_out is not read.  Their paths keep the bound that the scan budget
  # leaves inside the block, without a hold check.
  set_max_delay $idle_bound -ignore_clock_latency -from $scan_inputs
  set_max_delay $idle_bound -ignore_clock_latency -to   $scan_outputs
  set_false_path -hold -from $scan_inputs
  set_false_path -hold -to   $scan_outputs
}

if {$sdc_mode eq "shift"} {
  # The link, the time mark and the ring are idle while the chains shift,
  # and every flop takes its scan input.  Their paths keep the same bound
  # as the scan ports' inside share, without a hold check.
  set idle_inputs  [concat $link_inputs $mark_inputs $ring_inputs]
  set idle_outputs [concat $link_outputs $ring_outputs]
  set_max_delay $idle_bound -ignore_clock_latency -from $idle_inputs
  set_max_delay $idle_bound -ignore_clock_latency -to   $idle_outputs
  set_false_path -hold -from $idle_inputs
  set_false_path -hold -to   $idle_outputs
}

if {$sdc_mode eq "shift"} {
  # The macro's samples cross into the scan clock at the capture registers'
  # data pins, which the scan enable deselects, and its gain pins are held
  # while test_mode is 1.  The crossing keeps the bound of the functional
  # crossings, one core period, without a hold check.  The shift simulation
  # of the routed top changes the samples all through the shift, still
  # receives every chain's pattern, and sees no gain pin change.
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk_frontend] -to [get_clocks clk_scan]
  set_false_path -hold -from [get_clocks clk_frontend] -to [get_clocks clk_scan]
}

# ===========================================================================
# Asynchronous inputs
# ===========================================================================

set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Both resets assert asynchronously and release through synchronizers.
# Their wire and buffer delay to the synchronizers and the test bypass is
# bounded to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The ring reset also forces ring_out_valid low without a clock.  That edge
# keeps the ring data's budget, one ring period less the 4.5 ns outside,
# which the output delay takes off this bound.
set_max_delay $ring_period -ignore_clock_latency \
  -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# ===========================================================================
# Clock crossings
# ===========================================================================

if {$functional} {
  # Ring settings reach the core shadows as a held word qualified by a
  # synchronized request.  The word is bounded to one core period, so it
  # settles before the request is seen, and hold is not checked.
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

  # The acknowledge and reload levels return through synchronizers, and
  # their paths are bounded alike.
  set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
