# ----------------------------------------------------------------------
# extract.tcl  Parasitics of a routed DEF for the open timer
# ----------------------------------------------------------------------

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. The values are the
# platform's own, in kilohms there and in ohms here.
set tech [ord::get_db_tech]
set rc [open $::env(EXTRACT_RC_TCL)]
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $rc
set top_cut [$tech findLayer V8]
[$tech findLayer V9] setResistance [$top_cut getResistance]

# ASAP7 has one set of rules, which serves every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
