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
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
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
puts $figures [format "utilization_pct %.2f" $utilization]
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
close $handle

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -format end >> $report
report_checks -path_delay max -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
    -format full_clock >> $report

utl::info FLW 940 "$stage: setup $setup ps, TNS $tns ps, hold $hold ps, $cells cells, [format %.2f $utilization]% utilization"
