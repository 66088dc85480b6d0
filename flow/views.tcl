# ----------------------------------------------------------------------
# views.tcl  Timing, parasitics and abstract views of one corner
# ----------------------------------------------------------------------

set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ======================================================================
# Parasitics
# ======================================================================

# ASAP7 has one set of extraction rules, so every corner gets the same
# values, written once for each corner
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $out_dir/pse.$corner.spef

# ======================================================================
# Constraints
# ======================================================================

# The copy of the constraints has no driving cell, because a timing
# model would count the port driver into every arc. The parasitics are
# read again after set_load.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/pse.$corner.spef
write_sdc $out_dir/pse.$mode.$corner.sdc

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end

# ======================================================================
# Views
# ======================================================================

if {$mode eq "func"} {
    write_timing_model -library_name pse_$corner -cell_name pse $out_dir/pse.$corner.lib
}
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
