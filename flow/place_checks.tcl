# ----------------------------------------------------------------------
# place_checks.tcl  Constraint, macro and placement checks of a stage
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set faults {}

# ======================================================================
# Constraints
# ======================================================================

# No constraint names an object that does not exist. The constraints are
# read again here because the flow's stages read its own written copy.
with_output_to_variable sdc_text [list read_sdc $::env(PSE_SDC_FILE)]
foreach line [split $sdc_text \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend faults "constraints: $line"
    }
}

# Every endpoint is timed. Two gaps are expected: the asynchronous
# resets, which are bounded by a maximum delay instead of an input
# delay, and the scan inputs of the chain heads, which come from
# scan_in alone and are cut in functional mode.
with_output_to_variable setup_text {check_setup -verbose}
# Port that drives a net through buffers and inverters, if any
proc source_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set kind ""
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.*)$} $line -> count kind]} {
        set kind [string trimright $kind .]
        continue
    }
    if {![regexp {^\s+(\S+)} $line -> item]} {
        continue
    }
    switch -glob -- $kind {
        "input ports missing set_input_delay" {
            if {$item ni $::env(ASYNC_INPUTS)} {
                lappend faults "input $item has no input delay"
            }
        }
        "unconstrained endpoints" {
            set head 0
            if {[regexp {^(.*)/SI$} $item -> name]} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [string match {scan_in*} [source_port [[$inst findITerm SI] getNet]]]} {
                    set head 1
                }
            }
            if {!$head} {
                lappend faults "unconstrained endpoint $item"
            }
        }
        default {
            lappend faults "$kind: $item"
        }
    }
}
if {[regexp {Warning: There (?:are|is) [0-9]+ (?!input ports missing|unconstrained endpoints)[^\n]*} $setup_text other]} {
    lappend faults $other
}

# ======================================================================
# Macros
# ======================================================================

# Inside the core, fixed, on the manufacturing grid and clear of each
# other
set core [$block getCoreArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# ======================================================================
# Verdict
# ======================================================================

foreach fault [lrange $faults 0 19] {
    utl::warn FLW 944 $fault
}
if {[llength $faults]} {
    utl::error FLW 945 "[llength $faults] constraint or macro faults"
}
check_placement -verbose
utl::info FLW 946 "[llength $macros] macros legal, every endpoint constrained"
