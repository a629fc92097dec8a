# ============================================================================
# fse.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/fse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/fse.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
