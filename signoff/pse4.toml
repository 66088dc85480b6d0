# ----------------------------------------------------------------------
# pse4.toml  Sign-off configuration of the four-lane level pse4
# ----------------------------------------------------------------------

include = ["signoff/pse4.limits.toml", "pse4/power_sources.toml"]
design  = "pse4/design.json"
patience = 3

# ======================================================================
# Build results
# ======================================================================

[files]
synth = "build/pse4/synth/pse.synth.v"
def   = "build/pse4/flow/pse.final.def"
gds   = "build/pse4/flow/pse.final.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["build/pse4/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/pse4/constraints/shift.sdc"]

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
# Inputs without loads
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "a transfer is taken in its setup phase, and the registered pready can only rise in the access phase that follows, so penable adds nothing"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register is 16 bits wide or narrower, so the upper half of a write is ignored (interface specification, section 9)"

# ======================================================================
# Clock-domain crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_counters.ack"]
reason = "request and acknowledge of the register crossing, two flops each"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_flag.stage", "u_core_reset.stage"]
reason = "core reset, asserted at once and released by each clock through two flops"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage"]
reason = "APB reset, asserted at once and released by pclk through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_wdata", "u_apb.req_addr"]
to     = ["u_counters.command_write", "u_counters.command_wdata", "u_counters.command_addr"]
reason = "loaded while req is low and held until the acknowledge is seen, taken by the core on the rising edge of the synchronized req"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.ack_rdata"]
to     = ["u_apb.apb_prdata"]
reason = "loaded at the edge where ack rises and held until the next request, taken by pclk two edges after the synchronized ack is high"

# ======================================================================
# Committed views
# ======================================================================

# Written by make pse4-views from the final database, copied by make
# pse4-views-commit
[[rebuilt]]
committed = "views_pse4/pse.lef"
built     = "build/pse4/flow/views/pse.lef"

[[rebuilt]]
committed = "views_pse4/pse.*.lib"
built     = "build/pse4/flow/views/pse.*.lib"

[[rebuilt]]
committed = "views_pse4/pse.func.sdc"
built     = "build/pse4/flow/views/pse.func.sdc"

[[rebuilt]]
committed = "views_pse4/pse.shift.sdc"
built     = "build/pse4/flow/views/pse.shift.sdc"

# ======================================================================
# Project faults
# ======================================================================

[[fault]]
name    = "withdrawn_view"
build   = "bash tests/faults/withdrawn_view.sh"
command = "make check-withdrawn"
says    = "withdrawn: FAIL"
