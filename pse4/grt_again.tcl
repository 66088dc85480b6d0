# ----------------------------------------------------------------------
# grt_again.tcl  Global routing of the repaired netlist
# ----------------------------------------------------------------------

# POST_GLOBAL_ROUTE_TCL of pse4. The first global routing runs before the
# repairs, whose incremental routes take only the nets that they change.
# At four lanes that left one M2 edge under B0 over capacity (run
# pse4-route-001), which a global routing of the whole repaired netlist
# cleared, so the whole repaired netlist is routed again here.
#
# Detailed routing starts only when this last global routing ends with
# no gcell edge over capacity, which pse4/drt_gate.tcl checks from the
# router's table in this stage's log before detailed routing. With the
# decide patch alone (run pse4-route-003) this routing ended with two
# edges one track over on the M5 strap column at x = 120 um, and the
# flow went on.

set report $::env(REPORTS_DIR)/congestion_repaired.rpt
global_route -congestion_iterations 30 -congestion_report_file $report -verbose
puts "grt_again: last global routing done"

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. flow route_report.tcl]
