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
