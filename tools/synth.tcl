# ----------------------------------------------------------------------
# synth.tcl  Synthesis of pse at the slow corner
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT THREADS SDC SOURCES LIBERTY...

lassign $argv out threads sdc source_list
set libraries [lrange $argv 4 end]

set_thread_count $threads

# ======================================================================
# Libraries
# ======================================================================

# LVT flops first, since the first library sets the units, and the SRAM
# last, since its view is in ns
foreach library $libraries {
    read_liberty $library
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH after
# the floorplan. RVT cells only give the port driver of the constraints.
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ======================================================================
# Design
# ======================================================================

set handle [open $source_list]
set words [split [string trim [read $handle]] "\n"]
close $handle

set sources {}
set options {}
foreach word $words {
    if {[string match +incdir+* $word]} {
        lappend options -include [string range $word 8 end]
    } elseif {[string match +define+* $word]} {
        lappend options -define [string range $word 8 end]
    } else {
        lappend sources $word
    }
}
read_rtl -top pse {*}$options {*}$sources

# Registers pair by name and polarity with the RTL for the checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay groups of cells, so that each unit can be counted, while
# logic is still optimised across them
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

# ======================================================================
# Synthesis
# ======================================================================

synthesize -stages $out/stages

report_results
report_results > $out/pse.results.txt
report_cell_usage > $out/pse.cells.txt
report_checks -path_count 20 > $out/pse.paths.txt
report_checks -path_count 5000 -slack_max 0 -format end > $out/pse.endpoints.txt

write_netlist -flat -paths $out/pse.synth.v
write_netlist $out/pse.hier.v
