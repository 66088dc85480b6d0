# ----------------------------------------------------------------------
# place_checks.tcl  Faults that the placement checks must stop
# ----------------------------------------------------------------------

set kit build/kit/asap7/lib/NLDM
foreach lib [lsort [glob $kit/asap7sc7p5t_*_{L,SL}VT_SS_*.lib* $kit/asap7sc7p5t_INVBUF_RVT_SS_*.lib*]] {
    read_liberty $lib
}
read_liberty $kit/fakeram_256x64.lib
read_db $::env(FAULT_ODB)
set ::env(ASYNC_INPUTS) {rst_n presetn}

proc expect_stop {case} {
    if {![catch {source flow/place_checks.tcl} message]} {
        puts "place_checks fault: $case passed the checks"
        exit 1
    }
    puts "place_checks fault: $case stopped ($message)"
}

# Clean layout first, so that a fault is what stops the later cases
set ::env(PSE_SDC_FILE) constraints/func.sdc
source flow/place_checks.tcl

set ::env(PSE_SDC_FILE) tests/cases/unmatched_port.sdc
expect_stop "a constraint on a missing port"

set ::env(PSE_SDC_FILE) tests/cases/unconstrained_output.sdc
expect_stop "an untimed output"

# One macro moved onto its neighbour
set ::env(PSE_SDC_FILE) constraints/func.sdc
read_sdc constraints/func.sdc
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {$x + 400}] $y
[lindex $macros 0] setPlacementStatus FIRM
expect_stop "overlapping macros"
puts "place_checks fault: every fault stopped"
