# ----------------------------------------------------------------------------
# acq_slice.sdc   slice constraints for synthesis and layout
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period 954.6
set ring_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk_core clk_ring}]
set_clock_uncertainty -hold  10.0 [get_clocks {clk_core clk_ring}]

source [file join [file dirname [info script]] acq_slice_common.sdc]
source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core: broadcast, report and test controls
# ============================================================================

set core_edge [at_mean_arrival clk_core]

set core_inputs [get_ports {rst_n bc_valid bc_i[*] bc_q[*] bc_epoch bc_window rpt_ready}]
set_input_delay  {*}$core_edge -max 300.0 $core_inputs
set_input_delay  {*}$core_edge -min   0.0 $core_inputs

set core_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_edge -max 500.0 $core_outputs
set_output_delay {*}$core_edge -min   0.0 $core_outputs

# Test controls are left free, so gated registers and shift paths are timed
# and repaired at the core period.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_edge -max 300.0 $test_inputs
set_input_delay  {*}$core_edge -min   0.0 $test_inputs

# Chains 0 to 6 run on the core clock.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 300.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min   0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500.0 $core_scan_outputs
set_output_delay {*}$core_edge -min   0.0 $core_scan_outputs

# ============================================================================
# clk_ring: register ring and chain 7
# ============================================================================

set ring_edge [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[7]}]
set_input_delay  {*}$ring_edge -max 6000.0 $ring_inputs
set_input_delay  {*}$ring_edge -min    0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_rst_n ring_out_data[*] ring_out_valid scan_out[7]}]
set_output_delay {*}$ring_edge -max 6000.0 $ring_outputs
set_output_delay {*}$ring_edge -min    0.0 $ring_outputs

# ============================================================================
# Crossings between clk_ring and clk_core
# ============================================================================

# The two clocks are asynchronous.  Settings cross into the core held
# stable behind a synchronized start request, so one core period bounds
# these paths and the request's own synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The acknowledge and the status bits return through synchronizers in the
# ring domain, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
