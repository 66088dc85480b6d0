# ----------------------------------------------------------------------
# grt_again.tcl  Global routing of the repaired netlist
# ----------------------------------------------------------------------

# POST_GLOBAL_ROUTE_TCL of pse4. The first global routing runs before the
# repairs, whose incremental routes take only the nets that they change.
# At four lanes in release 2.0 those routes left a congested M2 edge under
# B0 (run pse4-route-001), which a global routing of the whole repaired
# netlist cleared. That routing is kept for the case that it mends: it
# runs where the last incremental routing leaves any edge congested, at
# or over capacity, and otherwise the incremental result stands.
#
# Run on every layout, it also ran where the incremental routes had left
# no edge congested. With the decide patch (run pse4-route-003) it then
# left two edges one track over capacity, on the gcell column at x = 119.7
# to 120.3 um between y = 119 and 130 um. An M5 strap of the grid runs up
# that column, and its via stacks from the row rails take M2 and M4
# tracks in every row, while the lanes' write and data buses to the banks
# cross it there: 434 horizontal wires over 17 gcells, as many as the
# column carries. A routing of every net from scratch found no solution
# there within 30 rounds, with spreading of the cells next to those edges
# or with every net weighed alike (pse4-route-004), whereas the first
# routing and its incremental updates had left that column within its
# capacity. No layer or region gives up capacity for it.
#
# Detailed routing starts only when the last global routing leaves no
# edge over capacity; otherwise this stage fails.

source [file join [file dirname [info script]] grt_congestion.tcl]

set incremental [pse_congested_edges $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]
set report $::env(REPORTS_DIR)/congestion_repaired.rpt
file delete -force $report

if {[llength $incremental] > 0} {
    puts "grt_again: the incremental routes leave [llength $incremental] edges congested ([pse_edge_text $incremental]); the whole repaired netlist is routed again"
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose
    set last [pse_congested_edges $report]
} else {
    puts "grt_again: the incremental routes leave no edge congested, and their routing stands"
    set last {}
}

set over [pse_edges_over $last]
if {[llength $over] > 0} {
    error "grt_again: the last global routing leaves [llength $over] edges over capacity ([pse_edge_text $over]); no detailed routing"
}
puts "grt_again: the last global routing leaves no edge over capacity, [llength $last] at capacity"

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. flow route_report.tcl]
