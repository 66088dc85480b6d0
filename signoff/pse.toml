# ----------------------------------------------------------------------
# pse.toml  Sign-off configuration of the pse level
# ----------------------------------------------------------------------

include = ["signoff/pse.limits.toml", "flow/power_sources.toml"]
design  = "design.json"
patience = 3

# ======================================================================
# Build results
# ======================================================================

[files]
synth = "build/synth/pse.synth.v"
def   = "build/flow/pse.final.def"
gds   = "build/flow/pse.final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "fakeram_256x64"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ======================================================================
# Project faults
# ======================================================================

[[fault]]
name    = "withdrawn_view"
build   = "bash tests/faults/withdrawn_view.sh"
command = "make check-withdrawn"
says    = "fakeram_256x128"
