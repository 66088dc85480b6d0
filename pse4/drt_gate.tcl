# ----------------------------------------------------------------------
# drt_gate.tcl  No detailed routing after a global routing with overflow
# ----------------------------------------------------------------------

# PRE_DETAIL_ROUTE_TCL of pse4. Reads the global routing stage's log and
# takes the last routing table, that of pse4/grt_again.tcl, whose Total
# row ends with the edges over capacity (horizontal / vertical / total).
# The router's congestion report can't serve: a route that ends clean
# leaves the markers of an earlier one in it. A log without that routing
# or without a readable Total row after it fails, as does any edge over
# capacity.

proc pse_last_overflow {log} {
    if {![file exists $log]} {
        error "drt_gate: no global routing log $log"
    }
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    set after_again 0
    set total ""
    foreach line $lines {
        if {[string match "grt_again: last global routing done*" $line]} {
            set after_again 1
        }
        if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> h v t]} {
            set total [list $h $v $t]
        }
    }
    if {!$after_again} {
        error "drt_gate: $log has no routing of the repaired netlist"
    }
    if {$total eq ""} {
        error "drt_gate: no routing table with a Total row in $log"
    }
    return $total
}

lassign [pse_last_overflow $::env(LOG_DIR)/5_1_grt.log] horizontal vertical total
if {$total > 0} {
    error "drt_gate: the last global routing left $total gcell edges over capacity ($horizontal horizontal, $vertical vertical); no detailed routing"
}
puts "drt_gate: the last global routing left no gcell edge over capacity"
