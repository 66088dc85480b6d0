# ----------------------------------------------------------------------
# timing_report.tcl  Slack, area and worst paths of a stage
# ----------------------------------------------------------------------

set stage $::pse_stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc picoseconds {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

# ======================================================================
# Figures
# ======================================================================

set setup [picoseconds [sta::worst_slack_cmd max]]
set tns   [picoseconds [sta::total_negative_slack_cmd max]]
set hold  [picoseconds [sta::worst_slack_cmd min]]

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set figures [open $::env(REPORTS_DIR)/pse_$stage.figures w]
puts $figures "stage $stage"
puts $figures "wns_ps $setup"
puts $figures "tns_ps $tns"
puts $figures "hold_ps $hold"
puts $figures "cells $cells"
puts $figures [format "area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.2f" $utilization]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $figures

# ======================================================================
# Paths
# ======================================================================

set report $::env(REPORTS_DIR)/pse_$stage.rpt
set handle [open $report w]
puts $handle [format "%-16s %10s" stage $stage]
puts $handle [format "%-16s %10s ps" "worst setup" $setup]
puts $handle [format "%-16s %10s ps" "setup TNS" $tns]
puts $handle [format "%-16s %10s ps" "worst hold" $hold]
puts $handle [format "%-16s %10d" cells $cells]
puts $handle [format "%-16s %10.1f um2" "cell area" $cell_area]
puts $handle [format "%-16s %10.2f %%" utilization $utilization]
puts $handle [format "%-16s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $handle

# Worst setup paths of all groups, then the misses by unit
set misses [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
set rows {}
foreach path $misses {
    lappend rows [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]

proc unit_of {name} {
    return [lindex [split [string map {/ .} $name] .] 0]
}

set handle [open $report a]
puts $handle "\nWorst setup paths"
puts $handle [format "%9s  %-60s %s" slack start end]
foreach row [lrange $rows 0 29] {
    lassign $row slack start end
    puts $handle [format "%9.1f  %-60s %s" $slack $start $end]
}

set units [dict create]
foreach row $rows {
    lassign $row slack start end
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack]
    }
    lassign [dict get $units $key] count worst
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
}
puts $handle "\nSetup misses by unit (start -> end)"
puts $handle [format "%-44s %9s %9s" units endpoints worst]
foreach key [lsort -command {apply {{a b} {
    upvar units units
    expr {[lindex [dict get $units $a] 1] < [lindex [dict get $units $b] 1] ? -1 : 1}
}}} [dict keys $units]] {
    lassign [dict get $units $key] count worst
    puts $handle [format "%-44s %9d %9.1f" $key $count $worst]
}
close $handle

report_checks -path_delay min -group_path_count 10 -format summary >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
    -format full_clock >> $report

utl::info FLW 940 "$stage: setup $setup ps, TNS $tns ps, hold $hold ps, $cells cells, [format %.2f $utilization]% utilization"
