# ----------------------------------------------------------------------
# grt_congestion.tcl  Edges of a global routing's congestion report
# ----------------------------------------------------------------------

# Sourced by grt_again.tcl. The router's congestion report lists each
# gcell edge that it counts as congested, with "capacity:C usage:U": an
# edge at capacity (U = C) or over it (U > C). pse_congested_edges returns
# all listed edges as {x1 y1 x2 y2 capacity usage}, in um. A report that is
# missing stands for none, since the router writes one only when it lists
# an edge; one that can't be read fails the stage.

proc pse_congested_edges {report} {
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set violations 0
    set usage {}
    set edges {}
    foreach line [split $text "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        } elseif {[regexp {comment: capacity:([0-9]+) usage:([0-9]+)} $line -> c u]} {
            set usage [list $c $u]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            if {[llength $usage] != 2} {
                error "grt_congestion: an edge without capacity and usage in $report"
            }
            lappend edges [concat $x1 $y1 $x2 $y2 $usage]
            set usage {}
        }
    }
    if {$violations != [llength $edges]} {
        error "grt_congestion: $violations violations but [llength $edges] edges in $report"
    }
    return $edges
}

# The edges whose usage is above their capacity
proc pse_edges_over {edges} {
    set over {}
    foreach edge $edges {
        lassign $edge x1 y1 x2 y2 capacity usage
        if {$usage > $capacity} {
            lappend over $edge
        }
    }
    return $over
}

proc pse_edge_text {edges} {
    set words {}
    foreach edge $edges {
        lassign $edge x1 y1 x2 y2 capacity usage
        lappend words "($x1, $y1)-($x2, $y2) $usage of $capacity"
    }
    return [join $words "; "]
}
