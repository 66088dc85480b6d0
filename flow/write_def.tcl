# ----------------------------------------------------------------------
# write_def.tcl  DEF and netlist of a saved stage
# ----------------------------------------------------------------------

read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)

# Taps have no logic, so the netlist for the equivalence check omits them
set taps {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend taps [$master getName]
        }
    }
}
write_verilog -remove_cells $taps $::env(FLOW_VERILOG)
