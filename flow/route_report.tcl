# ----------------------------------------------------------------------
# route_report.tcl  Timing after global routing and its repair
# ----------------------------------------------------------------------

set ::pse_stage global_route
source [file join [file dirname [info script]] timing_report.tcl]
