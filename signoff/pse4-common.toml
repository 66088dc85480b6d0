# ----------------------------------------------------------------------
# pse4-common.toml  Sign-off settings that every release of pse4 shares
# ----------------------------------------------------------------------

# Included by signoff/pse4.toml (release 2.1) and signoff/pse4-2.0.toml.
# The paths of sources, netlists, layouts and constraints follow the
# release and stay in those files.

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
# Project faults
# ======================================================================

[[fault]]
name    = "withdrawn_view"
build   = "bash tests/faults/withdrawn_view.sh"
command = "make check-withdrawn"
says    = "withdrawn: FAIL"
