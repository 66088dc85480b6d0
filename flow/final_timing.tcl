# ----------------------------------------------------------------------
# final_timing.tcl  Routed timing of one mode and corner
# ----------------------------------------------------------------------

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)

# The port budgets count from the mean clock arrival, which needs the
# parasitics in place, and the loads of the constraints need them again
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# ======================================================================
# Figures
# ======================================================================

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set figures [open $out.figures w]
puts $figures [format "setup_ps %.1f" $setup]
puts $figures [format "hold_ps %.1f" $hold]
puts $figures [format "tns_ps %.1f" $tns]
close $figures
puts [format "final_timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]

# ======================================================================
# Paths
# ======================================================================

set report [open $out.rpt w]
puts $report "mode $mode, corner $corner, parasitics $::env(TIMING_SPEF)"
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $out.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $out.rpt
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} >> $out.rpt
