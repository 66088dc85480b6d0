# ----------------------------------------------------------------------
# route.tcl  Detailed routing of the release 1.1 change
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# ======================================================================
# Detailed routing
# ======================================================================

# Only the nets without wires are routed anew, but the search and repair
# passes cover the whole block
set arguments [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments

# Antennas of the rerouted nets, repaired and routed again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
    utl::error FLW 1120 "the block has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/3_route.odb
