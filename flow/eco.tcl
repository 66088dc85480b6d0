# ----------------------------------------------------------------------
# eco.tcl  Repair of the routed block on extracted parasitics
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set margin $::env(ECO_HOLD_MARGIN)

# A hold margin of 0 or more also pads the ends that meet it narrowly,
# so the repair aims just under 0 and the margin is added to the hold
# uncertainty of the constraints instead
set ::env(HOLD_SLACK_MARGIN)  -0.01
set ::env(SETUP_SLACK_MARGIN) 0

proc picoseconds {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Hold is read against the uncertainty raised by the margin
proc eco_figures {label} {
    upvar report report margin margin
    set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                                -endpoint_path_count 1 -slack_max 0]]
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    set line [format "%-7s setup %7s ps, TNS %9s ps, hold %6s ps past a %s ps margin, %5d ends under it, %d slew, %d capacitance" \
        $label [picoseconds [sta::worst_slack_cmd max]] [picoseconds [sta::total_negative_slack_cmd max]] \
        [picoseconds [sta::worst_slack_cmd min]] $margin $hold_ends $slew $cap]
    puts $report $line
    utl::info FLW 980 $line
}

# ======================================================================
# Extracted parasitics
# ======================================================================

# The routed DEF was extracted once, and the rules serve both corners.
# The constraints are read on the extracted tree, so that the port
# budgets count from the mean arrival of the routed clocks. The saved
# copy names the reference registers chosen before routing.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC_FILE)
set_propagated_clock [all_clocks]

set constraints [open $::env(PSE_SDC_FILE)]
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)} [read $constraints] -> uncertainty]} {
    utl::error FLW 981 "no hold uncertainty in $::env(PSE_SDC_FILE)"
}
close $constraints
set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
eco_figures before

# ======================================================================
# Repair
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file join [file dirname [info script]] dont_use.tcl]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design_helper
repair_timing_helper -setup
unset_dont_use $::env(HOLD_BUFFER_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_BUFFER_CELLS)

# Only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set removed 0
foreach inst $changed {
    if {[dict exists $before [$inst getName]]} {
        incr resized
    } else {
        incr added
    }
}
dict for {name item} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
        incr removed
    }
}
puts $report "cells added $added, resized $resized, removed $removed"

# ======================================================================
# Routing
# ======================================================================

# Wires of every net on a new, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] \
        || [lindex [dict get $before $name] 1] ne [$inst getLocation] \
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets routed again [llength $nets]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {[llength $nets] > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ======================================================================
# Result
# ======================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_figures after
close $report

orfs_write_db $::env(ECO_RESULTS)/5_route.odb
orfs_write_sdc $::env(ECO_RESULTS)/5_route.sdc
