# ----------------------------------------------------------------------
# pins.tcl  Pin edges from the macro places
# ----------------------------------------------------------------------

set ::block [ord::get_db_block]
set block $::block
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die  [$block getDieArea]
set ::core [$block getCoreArea]
set core $::core
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set keepout 25.0
set ::clearance 2.0
set clearance $::clearance

# Free stretches of one edge: the span less the macros that touch it
proc free_spans {edge low high} {
    set block $::block
    set core $::core
    set taken {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        switch $edge {
            left   { set touch [expr {[$box xMin] - [$core xMin] < 1000}]; set span [list [$box yMin] [$box yMax]] }
            right  { set touch [expr {[$core xMax] - [$box xMax] < 1000}]; set span [list [$box yMin] [$box yMax]] }
            bottom { set touch [expr {[$box yMin] - [$core yMin] < 1000}]; set span [list [$box xMin] [$box xMax]] }
            top    { set touch [expr {[$core yMax] - [$box yMax] < 1000}]; set span [list [$box xMin] [$box xMax]] }
        }
        if {$touch} {
            lappend taken [list [um [lindex $span 0]] [um [lindex $span 1]]]
        }
    }
    lappend taken [list $high $high]
    set spans {}
    set start $low
    foreach span [lsort -real -index 0 $taken] {
        lassign $span from to
        set end [expr {min($from, $high)}]
        if {$end - $start >= 10.0} {
            lappend spans [list $start $end]
        }
        set start [expr {max($start, $to)}]
    }
    return $spans
}

proc region {edge span} {
    set clearance $::clearance
    lassign $span from to
    return [format "%s:%.3f-%.3f" $edge [expr {$from + $clearance}] [expr {$to - $clearance}]]
}

proc longest {spans} {
    set best {0 0}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    return $best
}

# ======================================================================
# Regions
# ======================================================================

# Candidates west, in the longest stretch between the macro rows
set west [longest [free_spans left [um [$core yMin]] [um [$core yMax]]]]

# Decisions east, in the lowest stretch, under the ninth bank
set east [lindex [lsort -real -index 0 [free_spans right [um [$core yMin]] [expr {$die_uy - $keepout}]]] 0]

# Context ports north, over bank 0
set bank0 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank[_\[]*0([^0-9]|$)} [$inst getName]]} {
        lappend bank0 [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
    }
}
set north [list [tcl::mathfunc::min {*}$bank0] [tcl::mathfunc::max {*}$bank0]]

# Test, APB, clocks and resets south, in the gap of the south row
set middle [expr {[um [$die xMax]] / 2.0}]
set south {}
foreach span [free_spans bottom [um [$core xMin]] [um [$core xMax]]] {
    if {[lindex $span 0] <= $middle && $middle <= [lindex $span 1]} {
        set south $span
    }
}

puts "pins: west $west, east $east, north $north, south $south"

# ======================================================================
# Placement
# ======================================================================

set west_pins  [get_ports {cand_*}]
set east_pins  [get_ports {dec_*}]
set north_pins [get_ports {ctxld_* ctxst_*}]
set south_pins [get_ports {apb_* pclk presetn scan_* test_mode clk rst_n}]

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} {
    utl::error FLW 910 "$placed of [llength [get_ports *]] ports have an edge"
}

set_io_pin_constraint -pin_names $west_pins  -region [region left $west]
set_io_pin_constraint -pin_names $east_pins  -region [region right $east]
set_io_pin_constraint -pin_names $north_pins -region [region top $north]
set_io_pin_constraint -pin_names $south_pins -region [region bottom $south]

# M4 pins on the side edges, M5 on the top and bottom
place_pins \
    -hor_layers M4 \
    -ver_layers M5 \
    -exclude top:[expr {$die_ux - $keepout - $clearance}]-$die_ux \
    -exclude right:[expr {$die_uy - $keepout - $clearance}]-$die_uy

# Fixed, so that the placement stage leaves them
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        $pin setPlacementStatus FIRM
    }
}
