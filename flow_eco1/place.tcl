# ----------------------------------------------------------------------
# place.tcl  Release 1.1 change, placement and global routing
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set report [open $::env(ECO1_REPORT) w]

# ======================================================================
# Start
# ======================================================================

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fill goes back once the new cells have their sites
source [file join [file dirname [info script]] .. flow dont_use.tcl]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source [file join [file dirname [info script]] patch.tcl]

# ======================================================================
# Sites of the new cells
# ======================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean of the cells it connects to. Old cells
# stay where they are, and new ones are moved together until they settle.
set new_names {}
foreach inst $eco_cells {
    lappend new_names [$inst getName]
}
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

array set site {}
foreach inst $eco_cells {
    set site($inst) {}
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $eco_cells {
        set x 0
        set y 0
        set count 0
        foreach other [neighbours $inst] {
            if {[string match *dbBTerm* $other]} {
                continue
            }
            if {[info exists site($other)]} {
                if {$site($other) eq ""} {
                    continue
                }
                lassign $site($other) ox oy
            } else {
                lassign [centre $other] ox oy
            }
            incr x $ox
            incr y $oy
            incr count
        }
        if {$count > 0} {
            set site($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $eco_cells {
    if {$site($inst) eq ""} {
        utl::error FLW 1110 "no site for [$inst getName]"
    }
    lassign $site($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Clock and scan of the new flop
# ======================================================================

set flop [cell {u_counters.saturated$_DFF_P_}]
lassign [centre $flop] flop_x flop_y

# Nearest leaf buffer of the free-running core clock
set leaf NULL
set leaf_distance 0
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [centre [$driver getInst]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$leaf eq "NULL" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
# Clock and scan-enable nets are dont_touch, which bars new pins too
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
connect_held [$flop findITerm CLK] $leaf
lappend eco_nets $leaf
puts $report [format "clock: %s, driven by %s, %.1f um away, %d sinks" [$leaf getName] \
    [[[$leaf getFirstOutput] getInst] getName] [expr {$leaf_distance / 1000.0}] [llength [$leaf getITerms]]]

# The flop joins the chain in front of the nearest core-clock scan flop on
# the same leaf, taking that flop's scan input and feeding it its own QN
set next NULL
set next_distance 0
foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$next eq "NULL" || $distance < $next_distance} {
        set next $inst
        set next_distance $distance
    }
}
set scan_in [[$next findITerm SI] getNet]
set scan_enable [[$next findITerm SE] getNet]
connect_held [$flop findITerm SI] $scan_in
connect_held [$flop findITerm SE] $scan_enable
move_pin [$next getName] SI [[$flop findITerm QN] getNet]
foreach net [list $scan_in $scan_enable] {
    if {[lsearch -exact $eco_nets $net] < 0} {
        lappend eco_nets $net
    }
}

# Chain of the flop: from each QN, the next scan input or scan output
# port is searched through buffers and inverters, which hold repair also
# puts on the scan path
proc next_on_chain {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 4 && [llength $queue] > 0} {incr depth} {
        set following {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                    return [list port $chain]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    lappend following [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $following
    }
    return {}
}

set chain ""
set inst $flop
for {set hop 0} {$hop < 1000} {incr hop} {
    set step [next_on_chain [[$inst findITerm QN] getNet]]
    if {$step eq ""} {
        utl::error FLW 1111 "the chain of the new flop ends after [$inst getName]"
    }
    lassign $step kind item
    if {$kind eq "port"} {
        set chain $item
        break
    }
    set inst $item
}
if {$chain eq ""} {
    utl::error FLW 1112 "no scan output after the new flop"
}
# Chain report of the change: one more flop on the chain, and a new
# first flop where the flop went ahead of the old one
set chains_in [open $::env(ECO1_CHAINS_IN)]
set lines [split [string trimright [read $chains_in]] "\n"]
close $chains_in
file mkdir [file dirname $::env(ECO1_CHAINS_OUT)]
set chains_out [open $::env(ECO1_CHAINS_OUT) w]
puts $chains_out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    lassign [regexp -all -inline {\S+} $line] number clock flops first last
    if {$number eq $chain} {
        incr flops
        if {[string map {\\ {}} $first] eq [string map {\\ {}} [$next getName]]} {
            set first [string map {[ \\[ ] \\]} [$flop getName]]
        }
    }
    puts $chains_out [format "%-6s %-6s %5d  %-40s %s" $number $clock $flops $first $last]
}
close $chains_out

puts $report "scan: chain $chain, ahead of [$next getName] ([format %.1f [expr {$next_distance / 1000.0}]] um), scan input [$scan_in getName]"

# ======================================================================
# Legalization
# ======================================================================

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
        utl::warn FLW 1113 "$name moved"
    }
}
if {$moved > 0} {
    utl::error FLW 1114 "$moved cells of the start database moved"
}

# ======================================================================
# Report
# ======================================================================

puts $report "cells added [llength $eco_cells], removed [llength $eco_removed]: $eco_removed"
foreach inst $eco_cells {
    lassign [centre $inst] x y
    puts $report [format "  %-32s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set signal_nets {}
foreach net $eco_nets {
    if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
        lappend signal_nets $net
    }
}
puts $report "nets changed [llength $signal_nets]"
foreach net $signal_nets {
    puts $report "  [$net getName]"
}

orfs_write_db $::env(RESULTS_DIR)/1_place.odb

# ======================================================================
# Global routing
# ======================================================================

# The changed nets lose their wires and are routed again
foreach net $signal_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt
close $report

orfs_write_db $::env(RESULTS_DIR)/2_grt.odb
