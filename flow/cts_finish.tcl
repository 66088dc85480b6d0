# ----------------------------------------------------------------------
# cts_finish.tcl  SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_term {inst} {
    return [$inst findITerm A]
}

proc term_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net at the top of the tree above a clock net, through tree buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[input_term $driver] getNet]
    }
    return $net
}

# ======================================================================
# Leaf drivers of the register tree
# ======================================================================

# A leaf driver is a tree buffer whose net reaches register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        continue
    }
    set output [output_term $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
utl::info FLW 972 "[llength $leaves] leaf drivers in the register trees"

# ======================================================================
# SRAM clock pins onto the register tree
# ======================================================================

# Both macros of a bank get one new leaf buffer, a twin of the nearest
# leaf driver on the same tree, so the SRAMs sit at the registers' depth
set pairs [dict create]
foreach item $::sram_clock_pins {
    lassign $item name net_name
    regexp {bank[_\[]*([0-9]+)} $name -> bank
    dict lappend pairs $bank $item
}

set hung 0
dict for {bank items} $pairs {
    set pins {}
    set roots {}
    foreach item $items {
        lassign $item name net_name
        set pin [[$block findInst $name] findITerm clk]
        lappend pins $pin
        set root [tree_root [$block findNet $net_name]]
        if {$root ni $roots} {
            lappend roots $root
        }
    }
    if {[llength $roots] != 1} {
        utl::error FLW 973 "bank $bank: SRAM clocks from several trees"
    }

    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [term_centre $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]

    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        if {[tree_root [[input_term $leaf] getNet]] ne [lindex $roots 0]} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 974 "bank $bank: no leaf driver on its clock tree"
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buf_$bank]
    set net [odb::dbNet_create $block sram_clock_$bank]
    $net setSigType CLOCK
    [input_term $buffer] connect [[input_term $nearest] getNet]
    [output_term $buffer] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr hung [llength $pins]
    utl::info FLW 975 [format "bank %s: %d SRAM clock pins on a twin of %s, %.1f um away" \
        $bank [llength $pins] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
if {$hung != [llength $::sram_clock_pins]} {
    utl::error FLW 976 "$hung of [llength $::sram_clock_pins] SRAM clock pins hung on the tree"
}
detailed_placement

# ======================================================================
# Port budgets
# ======================================================================

# Input and output delays count from the mean register arrival once the
# tree stands, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::pse_stage clock_tree
source [file join [file dirname [info script]] timing_report.tcl]

# ======================================================================
# Repair
# ======================================================================

source [file join [file dirname [info script]] dont_use.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::pse_stage clock_repair
source [file join [file dirname [info script]] timing_report.tcl]
