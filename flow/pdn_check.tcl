# ----------------------------------------------------------------------
# pdn_check.tcl  Connectivity of both supply nets
# ----------------------------------------------------------------------

# Every macro and row must hang on the grid before placement starts
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning \
        -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
