# ----------------------------------------------------------------------
# mutant.tcl  One RTL unit synthesized for a mutant proof
# ----------------------------------------------------------------------
# gatesyn tools/mutant.tcl OUT NAME TOP PARAMETERS SOURCES THREADS LIBERTY...

lassign $argv out name top parameters source_list threads
set libraries [lrange $argv 6 end]

set_thread_count $threads

foreach library $libraries {
    read_liberty $library
}
set_dont_use {*_ASAP7_75t_R DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ======================================================================
# Design
# ======================================================================

set handle [open $source_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle

set options {}
foreach parameter [split $parameters ","] {
    if {$parameter ne "" && $parameter ne "-"} {
        lappend options -parameter $parameter
    }
}
read_rtl -top $top {*}$options {*}$sources

# ======================================================================
# Output
# ======================================================================

# Registers keep their names and polarity, so that the proof pairs them
# where it can, and the clock gates stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

synthesize -stages $out/$name.stages
report_results > $out/$name.results.txt
write_netlist -flat $out/$name.v
