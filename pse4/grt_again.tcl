# ----------------------------------------------------------------------
# grt_again.tcl  Global routing of the repaired netlist
# ----------------------------------------------------------------------

# The first global routing runs before the repairs, whose incremental
# routes take only the nets that they change. At four lanes that left
# one M2 edge under B0 over capacity, which a global routing of the whole
# repaired netlist clears.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. flow route_report.tcl]
