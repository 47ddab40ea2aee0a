# ----------------------------------------------------------------------------
# acq_slice_shift.sdc   slice sign-off constraints in scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# The top's clock muxes feed the one scan clock into both clock ports.
create_clock -name clk_scan -period 10000.0 [get_ports {clk ring_clk}]

set_clock_uncertainty -setup 30.0 [get_clocks clk_scan]
set_clock_uncertainty -hold  10.0 [get_clocks clk_scan]

# Clock gates stay open for the shift.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] acq_slice_common.sdc]
source /opt/signoff/sdc.tcl

# ============================================================================
# Scan chains
# ============================================================================

set scan_edge [at_mean_arrival clk_scan]

# A chain may enter from the top's lockup latch, which opens on the falling
# edge, or straight from a flop of the top's own segment.
set_input_delay  {*}$scan_edge -max 6000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_edge -min    0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 4000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min    0.0 [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports
# ============================================================================

set data_inputs  [get_ports {rst_n bc_* rpt_ready ring_rst_n ring_in_*}]
set data_outputs [get_ports {rpt_valid rpt_data[*] ring_out_*}]
set_input_delay  {*}$scan_edge -max 5000.0 $data_inputs
set_input_delay  {*}$scan_edge -min    0.0 $data_inputs
set_output_delay {*}$scan_edge -max 5000.0 $data_outputs
set_output_delay {*}$scan_edge -min    0.0 $data_outputs

# ============================================================================
# Paths between the two clock trees
# ============================================================================

set ring_registers [get_fanout -from [get_ports ring_clk] -flat -only_cells -endpoints_only]
set core_registers [get_fanout -from [get_ports clk] -flat -only_cells -endpoints_only]
set ring_data_pins [get_pins -of_objects $ring_registers -filter "lib_pin_name == D"]
set core_data_pins [get_pins -of_objects $core_registers -filter "lib_pin_name == D"]

# The top cannot balance its two trees in shift, so hold between them is
# left untimed.  This rests on a proof, not a testbench assertion: each
# chain holds the flops of one clock port, so these paths end at D pins,
# which no scan flop loads while scan_en is 1, or at first synchronizer
# stages, which lie outside the chains.  Scan inputs stay timed.
set_false_path -hold -from $ring_registers -to $core_data_pins

# The same holds from core to ring registers.
set_false_path -hold -from $core_registers -to $ring_data_pins
