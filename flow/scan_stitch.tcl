# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock and by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set pclk_chains $::env(SCAN_PCLK_CHAINS)
set max_length  $::env(SCAN_MAX_CHAIN)
set sync_regex  $::env(SCAN_SYNC_REGEX)

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "no master $name for the scan chains"
    }
    return $master
}

# Port that a clock pin hangs on, through buffers, inverters and gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Flops by clock
# ======================================================================

set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 931 "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
}

set chains_of [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain in $pclk_chains} {
        dict lappend chains_of pclk $chain
    } else {
        dict lappend chains_of clk $chain
    }
}
foreach domain [dict keys $domains] {
    if {![dict exists $chains_of $domain]} {
        utl::error FLW 932 "no scan chain takes the $domain flops"
    }
}

# ======================================================================
# Order by location
# ======================================================================

# A snake over bands of 10 um, cut into equal chains, keeps each chain
# in one part of the die and its wires short.
set ::band [expr {10 * [$block getDbUnitsPerMicron]}]

proc snake_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    if {$row % 2} {
        set x [expr {-$x}]
    }
    return [list $row $x]
}

proc snake_order {a b} {
    lassign [snake_key $a] row_a x_a
    lassign [snake_key $b] row_b x_b
    if {$row_a != $row_b} {
        return [expr {$row_a < $row_b ? -1 : 1}]
    }
    return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

set chain_flops [dict create]
dict for {domain flops} $domains {
    set chains [dict get $chains_of $domain]
    set size [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
    if {$size > $max_length} {
        utl::error FLW 933 "$domain needs chains of $size flops, more than $max_length"
    }
    set flops [lsort -command snake_order $flops]
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]

        # No chain ends on a synchronizer flop
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![regexp $sync_regex [[lindex $members $last] getName]]} {
                break
            }
        }
        if {$last < 0} {
            utl::error FLW 934 "chain $chain holds synchronizer flops only"
        }
        set tail [lindex $members $last]
        set members [concat [lreplace $members $last $last] [list $tail]]
        dict set chain_flops $chain $members
    }
}

# ======================================================================
# Stitch
# ======================================================================

set buffer_master [find_master BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %6s  %-40s %s" chain clock flops first last]

dict for {chain members} $chain_flops {
    set first [lindex $members 0]
    lassign [$first getLocation] first_x first_y

    # Scan input through its own buffer
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buf_$chain]
    set buffered [odb::dbNet_create $block scan_in_buf_net_$chain]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $buffered
    place_at $buffer $first_x $first_y
    set previous $buffered

    foreach flop $members {
        set serial [$flop findITerm SI]
        $serial disconnect
        $serial connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Scan output: the tie of the RTL gives way to the last flop. A port
    # net that feeds other pins too keeps them, and the port gets a net
    # of its own.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    set driver ""
    set loads 0
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
    }
    set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
    if {$input ne "NULL" && $loads == 0} {
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    } else {
        if {$out_net ne "NULL"} {
            $out_term disconnect
            if {$loads == 0} {
                if {$driver ne ""} {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $out_net
            }
        }
        set out_net [odb::dbNet_create $block scan_out_net_$chain]
        $out_term connect $out_net
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buf_$chain]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $members end] getLocation] last_x last_y
        place_at $buffer $last_x $last_y
    }

    set clock [clock_root [$first findITerm CLK]]
    puts $report [format "%-6d %-6s %6d  %-40s %s" $chain $clock [llength $members] \
        [$first getName] [[lindex $members end] getName]]
}
close $report

utl::info FLW 935 "scan: [dict size $chain_flops] chains stitched"

# ======================================================================
# Report
# ======================================================================

estimate_parasitics -placement
set ::pse_stage global_place
source [file join [file dirname [info script]] timing_report.tcl]
