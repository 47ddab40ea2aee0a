# ---------------------------------------------------------------------------
# acq_slice.toml   sign-off configuration of the slice partition
# ---------------------------------------------------------------------------

include = "signoff/acq_slice.limits.toml"
design  = "designs/acq_slice.json"

[files]
synth = "build/acq_slice/acq_slice.v"
def   = "build/acq_slice/final.def"
gds   = "build/acq_slice/final.gds"

# functional mode: test controls held at 0
[[mode]]
name = "func"
sdc  = ["constraints/acq_slice_func.sdc"]

# scan shift: one scan clock on both clock ports
[[mode]]
name = "shift"
sdc  = ["constraints/acq_slice_shift.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# clock ports, driven by the top's tree
[[timing.port]]
name   = "clk"
modes  = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# clock ports, driven by the top's tree
[[timing.port]]
name   = "ring_clk"
modes  = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# broadcast and core reset from the spine's column registers
[[timing.port]]
name   = "rst_n"
modes  = ["func"]
input_ns  = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

# broadcast and core reset from the spine's column registers
[[timing.port]]
name   = "bc_*"
modes  = ["func"]
input_ns  = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

# report handshake with the merge queue in the spine
[[timing.port]]
name   = "rpt_ready"
modes  = ["func"]
input_ns  = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

# report handshake with the merge queue in the spine
[[timing.port]]
name   = "rpt_*"
modes  = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# register ring, one node a hop
[[timing.port]]
name   = "ring_rst_n"
modes  = ["func"]
input_ns  = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"

# register ring, one node a hop
[[timing.port]]
name   = "ring_in_*"
modes  = ["func"]
input_ns  = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"

# register ring, one node a hop
[[timing.port]]
name   = "ring_out_*"
modes  = ["func"]
output_ns = [0.0, 6.0]
load_ff = 10

# ring-domain chain in functional mode
[[timing.port]]
name   = "scan_in[7]"
modes  = ["func"]
input_ns  = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"

# ring-domain chain in functional mode
[[timing.port]]
name   = "scan_out[7]"
modes  = ["func"]
output_ns = [0.0, 6.0]
load_ff = 10

# core-domain chains in functional mode
[[timing.port]]
name   = "scan_in*"
modes  = ["func"]
input_ns  = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

# core-domain chains in functional mode
[[timing.port]]
name   = "scan_out*"
modes  = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# test controls, held by case analysis in both modes
[[timing.port]]
name   = "test_mode"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# test controls, held by case analysis in both modes
[[timing.port]]
name   = "scan_en"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# chains in shift, from a lockup latch or the top's own segment
[[timing.port]]
name   = "scan_in*"
modes  = ["shift"]
input_ns  = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"

# chains in shift, into the top's lockup latch
[[timing.port]]
name   = "scan_out*"
modes  = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# functional inputs in shift
[[timing.port]]
name   = "*"
modes  = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# start request into the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_regs.start_request"]
modes  = ["func"]
reason = "request level set by a ring write, cleared by the core's acknowledge"

# settings held stable while the request is pending
[[crossing]]
scheme = "qualified"
from   = ["u_slice_regs.prn", "u_slice_regs.code_start", "u_slice_regs.code_half",
          "u_slice_regs.code_rate", "u_slice_regs.carrier", "u_slice_regs.dump_shift",
          "u_slice_regs.power_shift", "u_slice_regs.windows", "u_slice_regs.dwells"]
modes  = ["func"]
reason = "held copy of the ring registers, taken when the synchronized request is seen"

# acknowledge and status back to the ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_search_ctrl.start_ack", "u_search_ctrl.core_ready", "u_search_ctrl.busy",
          "u_report_hold.overflow"]
modes  = ["func"]
reason = "levels of the core's handshake and status, one synchronizer each"

# report bits that the top fills
[[allow]]
what   = "constant_output"
names  = ["rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "bit 60 is zero in the report format, and bits 63:61 hold the slice number, which the top's merge inserts"

# scan chains stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"

# the SRAM wrappers' assertion that a RAM's clock pin takes an edge only in
# cycles of its access, or in test mode
[[fault]]
patch = "tests/faults/ram_free_clock.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ram_gate_stuck_on.patch"
fails = "bench"
