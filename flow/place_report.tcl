# ----------------------------------------------------------------------
# place_report.tcl  Timing after detailed placement
# ----------------------------------------------------------------------

set ::pse_stage detail_place
source [file join [file dirname [info script]] timing_report.tcl]
