# ---------------------------------------------------------------------------
# lindyhop_acq.toml   sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/lindyhop_acq.limits.toml"
design  = "designs/lindyhop_acq.json"
patience = 4

[files]
synth = "build/lindyhop_acq/lindyhop_acq.v"
def   = "build/lindyhop_acq/final.def"
gds   = "build/lindyhop_acq/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

# functional mode: test_mode and scan_en held at 0
[[mode]]
name = "func"
sdc  = ["constraints/lindyhop_acq.sdc"]

# scan shift: the scan clock through the muxes at both tree roots
[[mode]]
name = "shift"
sdc  = ["constraints/lindyhop_acq.sdc"]

# ===========================================================================
# Clocks without a locked entry
# ===========================================================================

# front-end macro's own clock, running on in shift, asynchronous to the scan clock
[[timing.clock]]
name = "clk_frontend"
modes = ["shift"]
period_ns = 0.9546
uncertainty_ns = [0.010, 0.030]

# ===========================================================================
# Ports without a locked budget
# ===========================================================================

# clock, reset and test inputs, driven like every other input
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name  = "rf_frontend"
lef   = "views/rf_frontend.lef"
lib   = { slow = "views/rf_frontend_ss.lib", typical = "views/rf_frontend_tt.lib", fast = "views/rf_frontend_ff.lib" }
model = ["tb/frontend_pkg.sv", "sim/rf_frontend.sv"]

[[macro]]
name = "acq_slice"
lef  = "build/acq_slice/acq_slice.lef"
gds  = "build/acq_slice/acq_slice.gds"
lib  = { slow = "build/acq_slice/acq_slice_ss.lib", typical = "build/acq_slice/acq_slice_tt.lib", fast = "build/acq_slice/acq_slice_ff.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ===========================================================================
# Allowed structures
# ===========================================================================

# Each of the top's scan segments ends in a lockup latch at the first
# slice's scan_in pin, and each slice's scan_out has one of its own, which
# holds the last bit through the high phase so that a slice or port on a
# later branch of the tree still takes the old one.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (DLLx1_ASAP7_75t_R) closing each top scan segment and each slice's part of a chain"

# ===========================================================================
# Scan added in the layout
# ===========================================================================

# Scan flops, chains and lockup latches are added after synthesis, so the
# layout is compared with the RTL with scan_en held low.  The chains and
# their lockup latches then reach only the slices' scan_in pins, which a
# slice reads only while its scan_en is high (its own sign-off proves it
# equal to its RTL, which leaves scan_in unread), so those pins are held
# low on both sides.
[[inserted]]
hold   = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains with their lockup latches are stitched after global placement"

# ===========================================================================
# Clock and reset crossings
# ===========================================================================

# reset synchronizers of both domains
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_clock_reset.u_ring_reset_sync.sync_stage1", "u_clock_reset.u_ring_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "the ring reset asserts at once and releases through two stages"

# reset synchronizers of both domains
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_reset.u_core_reset_sync.sync_stage1", "u_clock_reset.u_core_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "the core reset asserts at once and releases through two stages"

# settings handshake between the ring and the core
[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.load_request", "u_top_regs.load_ack", "u_top_regs.load_needed"]
modes  = ["func"]
reason = "request, acknowledge and reload levels of the settings handshake, one synchronizer each"

# settings word taken by the core
[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.held_settings"]
modes  = ["func"]
reason = "held copy of the ring settings, taken by the core when the synchronized request is seen and held until the acknowledge returns"

# constant report bit from the slices
[[crossing]]
scheme = "static"
from   = ["u_slice*.rpt_data[60]"]
modes  = ["func"]
reason = "bit 60 of a slice's report is 0 by the report format, and the slice's timing view has no arc for a constant pin"

# ===========================================================================
# Power
# ===========================================================================

# The core supply enters only at the bumps.  Each bump feeds its M9 strap
# at three points under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 185.0,  19.0], ["M9", 185.0,  25.0], ["M9", 185.0,  31.0],
    ["M9", 265.0,  19.0], ["M9", 265.0,  25.0], ["M9", 265.0,  31.0],
    ["M9", 345.0,  19.0], ["M9", 345.0,  25.0], ["M9", 345.0,  31.0],
    ["M9", 425.0,  19.0], ["M9", 425.0,  25.0], ["M9", 425.0,  31.0],
    ["M9", 505.0,  19.0], ["M9", 505.0,  25.0], ["M9", 505.0,  31.0],
    ["M9", 585.0,  19.0], ["M9", 585.0,  25.0], ["M9", 585.0,  31.0],
    ["M9", 185.0,  59.0], ["M9", 185.0,  65.0], ["M9", 185.0,  71.0],
    ["M9", 265.0,  59.0], ["M9", 265.0,  65.0], ["M9", 265.0,  71.0],
    ["M9", 345.0,  59.0], ["M9", 345.0,  65.0], ["M9", 345.0,  71.0],
    ["M9", 425.0,  59.0], ["M9", 425.0,  65.0], ["M9", 425.0,  71.0],
    ["M9", 505.0,  59.0], ["M9", 505.0,  65.0], ["M9", 505.0,  71.0],
    ["M9", 585.0,  59.0], ["M9", 585.0,  65.0], ["M9", 585.0,  71.0],
    ["M9", 185.0,  99.0], ["M9", 185.0, 105.0], ["M9", 185.0, 111.0],
    ["M9", 265.0,  99.0], ["M9", 265.0, 105.0], ["M9", 265.0, 111.0],
    ["M9", 345.0,  99.0], ["M9", 345.0, 105.0], ["M9", 345.0, 111.0],
    ["M9", 425.0,  99.0], ["M9", 425.0, 105.0], ["M9", 425.0, 111.0],
    ["M9", 505.0,  99.0], ["M9", 505.0, 105.0], ["M9", 505.0, 111.0],
    ["M9", 585.0,  99.0], ["M9", 585.0, 105.0], ["M9", 585.0, 111.0],
    ["M9",  25.0, 139.0], ["M9",  25.0, 145.0], ["M9",  25.0, 151.0],
    ["M9", 105.0, 139.0], ["M9", 105.0, 145.0], ["M9", 105.0, 151.0],
    ["M9", 185.0, 139.0], ["M9", 185.0, 145.0], ["M9", 185.0, 151.0],
    ["M9", 265.0, 139.0], ["M9", 265.0, 145.0], ["M9", 265.0, 151.0],
    ["M9", 345.0, 139.0], ["M9", 345.0, 145.0], ["M9", 345.0, 151.0],
    ["M9", 425.0, 139.0], ["M9", 425.0, 145.0], ["M9", 425.0, 151.0],
    ["M9", 505.0, 139.0], ["M9", 505.0, 145.0], ["M9", 505.0, 151.0],
    ["M9", 585.0, 139.0], ["M9", 585.0, 145.0], ["M9", 585.0, 151.0],
    ["M9",  25.0, 179.0], ["M9",  25.0, 185.0], ["M9",  25.0, 191.0],
    ["M9", 105.0, 179.0], ["M9", 105.0, 185.0], ["M9", 105.0, 191.0],
    ["M9", 185.0, 179.0], ["M9", 185.0, 185.0], ["M9", 185.0, 191.0],
    ["M9", 265.0, 179.0], ["M9", 265.0, 185.0], ["M9", 265.0, 191.0],
    ["M9", 345.0, 179.0], ["M9", 345.0, 185.0], ["M9", 345.0, 191.0],
    ["M9", 425.0, 179.0], ["M9", 425.0, 185.0], ["M9", 425.0, 191.0],
    ["M9", 505.0, 179.0], ["M9", 505.0, 185.0], ["M9", 505.0, 191.0],
    ["M9", 585.0, 179.0], ["M9", 585.0, 185.0], ["M9", 585.0, 191.0],
    ["M9",  25.0, 219.0], ["M9",  25.0, 225.0], ["M9",  25.0, 231.0],
    ["M9", 105.0, 219.0], ["M9", 105.0, 225.0], ["M9", 105.0, 231.0],
    ["M9", 185.0, 219.0], ["M9", 185.0, 225.0], ["M9", 185.0, 231.0],
    ["M9", 265.0, 219.0], ["M9", 265.0, 225.0], ["M9", 265.0, 231.0],
    ["M9", 345.0, 219.0], ["M9", 345.0, 225.0], ["M9", 345.0, 231.0],
    ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
    ["M9", 505.0, 219.0], ["M9", 505.0, 225.0], ["M9", 505.0, 231.0],
    ["M9", 585.0, 219.0], ["M9", 585.0, 225.0], ["M9", 585.0, 231.0],
    ["M9",  25.0, 259.0], ["M9",  25.0, 265.0], ["M9",  25.0, 271.0],
    ["M9", 105.0, 259.0], ["M9", 105.0, 265.0], ["M9", 105.0, 271.0],
    ["M9", 185.0, 259.0], ["M9", 185.0, 265.0], ["M9", 185.0, 271.0],
    ["M9", 265.0, 259.0], ["M9", 265.0, 265.0], ["M9", 265.0, 271.0],
    ["M9", 345.0, 259.0], ["M9", 345.0, 265.0], ["M9", 345.0, 271.0],
    ["M9", 425.0, 259.0], ["M9", 425.0, 265.0], ["M9", 425.0, 271.0],
    ["M9", 505.0, 259.0], ["M9", 505.0, 265.0], ["M9", 505.0, 271.0],
    ["M9", 585.0, 259.0], ["M9", 585.0, 265.0], ["M9", 585.0, 271.0],
    ["M9",  25.0, 299.0], ["M9",  25.0, 305.0], ["M9",  25.0, 311.0],
    ["M9", 105.0, 299.0], ["M9", 105.0, 305.0], ["M9", 105.0, 311.0],
    ["M9", 185.0, 299.0], ["M9", 185.0, 305.0], ["M9", 185.0, 311.0],
    ["M9", 265.0, 299.0], ["M9", 265.0, 305.0], ["M9", 265.0, 311.0],
    ["M9", 345.0, 299.0], ["M9", 345.0, 305.0], ["M9", 345.0, 311.0],
    ["M9", 425.0, 299.0], ["M9", 425.0, 305.0], ["M9", 425.0, 311.0],
    ["M9", 505.0, 299.0], ["M9", 505.0, 305.0], ["M9", 505.0, 311.0],
    ["M9", 585.0, 299.0], ["M9", 585.0, 305.0], ["M9", 585.0, 311.0],
    ["M9",  25.0, 339.0], ["M9",  25.0, 345.0], ["M9",  25.0, 351.0],
    ["M9", 105.0, 339.0], ["M9", 105.0, 345.0], ["M9", 105.0, 351.0],
    ["M9", 185.0, 339.0], ["M9", 185.0, 345.0], ["M9", 185.0, 351.0],
    ["M9", 265.0, 339.0], ["M9", 265.0, 345.0], ["M9", 265.0, 351.0],
    ["M9", 345.0, 339.0], ["M9", 345.0, 345.0], ["M9", 345.0, 351.0],
    ["M9", 425.0, 339.0], ["M9", 425.0, 345.0], ["M9", 425.0, 351.0],
    ["M9", 505.0, 339.0], ["M9", 505.0, 345.0], ["M9", 505.0, 351.0],
    ["M9", 585.0, 339.0], ["M9", 585.0, 345.0], ["M9", 585.0, 351.0],
    ["M9",  25.0, 379.0], ["M9",  25.0, 385.0], ["M9",  25.0, 391.0],
    ["M9", 105.0, 379.0], ["M9", 105.0, 385.0], ["M9", 105.0, 391.0],
    ["M9", 185.0, 379.0], ["M9", 185.0, 385.0], ["M9", 185.0, 391.0],
    ["M9", 265.0, 379.0], ["M9", 265.0, 385.0], ["M9", 265.0, 391.0],
    ["M9", 345.0, 379.0], ["M9", 345.0, 385.0], ["M9", 345.0, 391.0],
    ["M9", 425.0, 379.0], ["M9", 425.0, 385.0], ["M9", 425.0, 391.0],
    ["M9", 505.0, 379.0], ["M9", 505.0, 385.0], ["M9", 505.0, 391.0],
    ["M9", 585.0, 379.0], ["M9", 585.0, 385.0], ["M9", 585.0, 391.0],
]
sources.VSS = [
    ["M9", 225.0,  19.0], ["M9", 225.0,  25.0], ["M9", 225.0,  31.0],
    ["M9", 305.0,  19.0], ["M9", 305.0,  25.0], ["M9", 305.0,  31.0],
    ["M9", 385.0,  19.0], ["M9", 385.0,  25.0], ["M9", 385.0,  31.0],
    ["M9", 465.0,  19.0], ["M9", 465.0,  25.0], ["M9", 465.0,  31.0],
    ["M9", 545.0,  19.0], ["M9", 545.0,  25.0], ["M9", 545.0,  31.0],
    ["M9", 625.0,  19.0], ["M9", 625.0,  25.0], ["M9", 625.0,  31.0],
    ["M9", 225.0,  59.0], ["M9", 225.0,  65.0], ["M9", 225.0,  71.0],
    ["M9", 305.0,  59.0], ["M9", 305.0,  65.0], ["M9", 305.0,  71.0],
    ["M9", 385.0,  59.0], ["M9", 385.0,  65.0], ["M9", 385.0,  71.0],
    ["M9", 465.0,  59.0], ["M9", 465.0,  65.0], ["M9", 465.0,  71.0],
    ["M9", 545.0,  59.0], ["M9", 545.0,  65.0], ["M9", 545.0,  71.0],
    ["M9", 625.0,  59.0], ["M9", 625.0,  65.0], ["M9", 625.0,  71.0],
    ["M9", 225.0,  99.0], ["M9", 225.0, 105.0], ["M9", 225.0, 111.0],
    ["M9", 305.0,  99.0], ["M9", 305.0, 105.0], ["M9", 305.0, 111.0],
    ["M9", 385.0,  99.0], ["M9", 385.0, 105.0], ["M9", 385.0, 111.0],
    ["M9", 465.0,  99.0], ["M9", 465.0, 105.0], ["M9", 465.0, 111.0],
    ["M9", 545.0,  99.0], ["M9", 545.0, 105.0], ["M9", 545.0, 111.0],
    ["M9", 625.0,  99.0], ["M9", 625.0, 105.0], ["M9", 625.0, 111.0],
    ["M9",  65.0, 139.0], ["M9",  65.0, 145.0], ["M9",  65.0, 151.0],
    ["M9", 145.0, 139.0], ["M9", 145.0, 145.0], ["M9", 145.0, 151.0],
    ["M9", 225.0, 139.0], ["M9", 225.0, 145.0], ["M9", 225.0, 151.0],
    ["M9", 305.0, 139.0], ["M9", 305.0, 145.0], ["M9", 305.0, 151.0],
    ["M9", 385.0, 139.0], ["M9", 385.0, 145.0], ["M9", 385.0, 151.0],
    ["M9", 465.0, 139.0], ["M9", 465.0, 145.0], ["M9", 465.0, 151.0],
    ["M9", 545.0, 139.0], ["M9", 545.0, 145.0], ["M9", 545.0, 151.0],
    ["M9", 625.0, 139.0], ["M9", 625.0, 145.0], ["M9", 625.0, 151.0],
    ["M9",  65.0, 179.0], ["M9",  65.0, 185.0], ["M9",  65.0, 191.0],
    ["M9", 145.0, 179.0], ["M9", 145.0, 185.0], ["M9", 145.0, 191.0],
    ["M9", 225.0, 179.0], ["M9", 225.0, 185.0], ["M9", 225.0, 191.0],
    ["M9", 305.0, 179.0], ["M9", 305.0, 185.0], ["M9", 305.0, 191.0],
    ["M9", 385.0, 179.0], ["M9", 385.0, 185.0], ["M9", 385.0, 191.0],
    ["M9", 465.0, 179.0], ["M9", 465.0, 185.0], ["M9", 465.0, 191.0],
    ["M9", 545.0, 179.0], ["M9", 545.0, 185.0], ["M9", 545.0, 191.0],
    ["M9", 625.0, 179.0], ["M9", 625.0, 185.0], ["M9", 625.0, 191.0],
    ["M9",  65.0, 219.0], ["M9",  65.0, 225.0], ["M9",  65.0, 231.0],
    ["M9", 145.0, 219.0], ["M9", 145.0, 225.0], ["M9", 145.0, 231.0],
    ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
    ["M9", 305.0, 219.0], ["M9", 305.0, 225.0], ["M9", 305.0, 231.0],
    ["M9", 385.0, 219.0], ["M9", 385.0, 225.0], ["M9", 385.0, 231.0],
    ["M9", 465.0, 219.0], ["M9", 465.0, 225.0], ["M9", 465.0, 231.0],
    ["M9", 545.0, 219.0], ["M9", 545.0, 225.0], ["M9", 545.0, 231.0],
    ["M9", 625.0, 219.0], ["M9", 625.0, 225.0], ["M9", 625.0, 231.0],
    ["M9",  65.0, 259.0], ["M9",  65.0, 265.0], ["M9",  65.0, 271.0],
    ["M9", 145.0, 259.0], ["M9", 145.0, 265.0], ["M9", 145.0, 271.0],
    ["M9", 225.0, 259.0], ["M9", 225.0, 265.0], ["M9", 225.0, 271.0],
    ["M9", 305.0, 259.0], ["M9", 305.0, 265.0], ["M9", 305.0, 271.0],
    ["M9", 385.0, 259.0], ["M9", 385.0, 265.0], ["M9", 385.0, 271.0],
    ["M9", 465.0, 259.0], ["M9", 465.0, 265.0], ["M9", 465.0, 271.0],
    ["M9", 545.0, 259.0], ["M9", 545.0, 265.0], ["M9", 545.0, 271.0],
    ["M9", 625.0, 259.0], ["M9", 625.0, 265.0], ["M9", 625.0, 271.0],
    ["M9",  65.0, 299.0], ["M9",  65.0, 305.0], ["M9",  65.0, 311.0],
    ["M9", 145.0, 299.0], ["M9", 145.0, 305.0], ["M9", 145.0, 311.0],
    ["M9", 225.0, 299.0], ["M9", 225.0, 305.0], ["M9", 225.0, 311.0],
    ["M9", 305.0, 299.0], ["M9", 305.0, 305.0], ["M9", 305.0, 311.0],
    ["M9", 385.0, 299.0], ["M9", 385.0, 305.0], ["M9", 385.0, 311.0],
    ["M9", 465.0, 299.0], ["M9", 465.0, 305.0], ["M9", 465.0, 311.0],
    ["M9", 545.0, 299.0], ["M9", 545.0, 305.0], ["M9", 545.0, 311.0],
    ["M9", 625.0, 299.0], ["M9", 625.0, 305.0], ["M9", 625.0, 311.0],
    ["M9",  65.0, 339.0], ["M9",  65.0, 345.0], ["M9",  65.0, 351.0],
    ["M9", 145.0, 339.0], ["M9", 145.0, 345.0], ["M9", 145.0, 351.0],
    ["M9", 225.0, 339.0], ["M9", 225.0, 345.0], ["M9", 225.0, 351.0],
    ["M9", 305.0, 339.0], ["M9", 305.0, 345.0], ["M9", 305.0, 351.0],
    ["M9", 385.0, 339.0], ["M9", 385.0, 345.0], ["M9", 385.0, 351.0],
    ["M9", 465.0, 339.0], ["M9", 465.0, 345.0], ["M9", 465.0, 351.0],
    ["M9", 545.0, 339.0], ["M9", 545.0, 345.0], ["M9", 545.0, 351.0],
    ["M9", 625.0, 339.0], ["M9", 625.0, 345.0], ["M9", 625.0, 351.0],
    ["M9",  65.0, 379.0], ["M9",  65.0, 385.0], ["M9",  65.0, 391.0],
    ["M9", 145.0, 379.0], ["M9", 145.0, 385.0], ["M9", 145.0, 391.0],
    ["M9", 225.0, 379.0], ["M9", 225.0, 385.0], ["M9", 225.0, 391.0],
    ["M9", 305.0, 379.0], ["M9", 305.0, 385.0], ["M9", 305.0, 391.0],
    ["M9", 385.0, 379.0], ["M9", 385.0, 385.0], ["M9", 385.0, 391.0],
    ["M9", 465.0, 379.0], ["M9", 465.0, 385.0], ["M9", 465.0, 391.0],
    ["M9", 545.0, 379.0], ["M9", 545.0, 385.0], ["M9", 545.0, 391.0],
    ["M9", 625.0, 379.0], ["M9", 625.0, 385.0], ["M9", 625.0, 391.0],
]
