# ----------------------------------------------------------------------
# outline.mk  Outline of pse4, fixed at its RTL freeze
# ----------------------------------------------------------------------
# flow/outline.tcl gave this outline from the synthesized netlist of
# release 2.0 at the RTL freeze of pse4 (commit 7b6cded): 53.01% starting
# utilization at 1.2:1. Every release of pse4 keeps it (PSE_OUTLINE_FIXED
# in pse4/config.mk), as the die-area goal of its locked limits asks.
export DIE_AREA  = 0 0 225.828 188.190
export CORE_AREA = 1.080 1.080 224.748 187.110
