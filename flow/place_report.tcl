# ----------------------------------------------------------------------
# place_report.tcl  Timing after detailed placement and its repair
# ----------------------------------------------------------------------

set ::pse_stage detail_place
source [file join [file dirname [info script]] timing_report.tcl]

# ======================================================================
# Setup repair
# ======================================================================

# The detailed placement stage reads no list of unusable cells, so the
# repair would take RVT cells without it
source [file join [file dirname [info script]] dont_use.tcl]

# The scan enable is held at 0 in the functional constraints, so the
# repair takes its tree for a constant net and strips its buffers. The
# tree's nets and buffers are kept as the placement built them.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
utl::info FLW 941 "scan enable tree: $kept buffers kept"

repair_timing -setup -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement

set ::pse_stage repair
source [file join [file dirname [info script]] timing_report.tcl]

# ======================================================================
# Stage checks
# ======================================================================

source [file join [file dirname [info script]] place_checks.tcl]
