# ----------------------------------------------------------------------
# check_layout.tcl  Floorplan, scan and layer targets of a layout
# ----------------------------------------------------------------------

set def_file     $::env(CHECK_DEF)
set netlist_file $::env(CHECK_NETLIST)
set config_file  [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set sdc_file     [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set lef_dir      [expr {[info exists ::env(CHECK_LEF_DIR)] ? $::env(CHECK_LEF_DIR) : "build/kit/asap7/lef"}]

set failures 0
set checks 0

proc result {ok name detail} {
    incr ::checks
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failures
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box lx ly ux uy} {
    return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

proc covers {box lx ly ux uy} {
    return [expr {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy}]
}

# ======================================================================
# Inputs
# ======================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set ::dbu [$block getDbUnitsPerMicron]
set dbu   $::dbu

# Flow settings, as the flow reads them
# Flow settings, as the flow reads them, with the outline of the
# synthesized netlist until the outline is frozen in the configuration
set settings [dict create]
foreach file [list $config_file build/flow/outline.mk] {
    if {![file exists $file]} {
        continue
    }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^export\s+([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]
            && ![dict exists $settings $name]} {
            dict set settings $name $value
        }
    }
    close $handle
}

set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set pclk_chains {}
regexp -line {^set pclk_chains\s*\{([^\}]*)\}} $sdc_text -> pclk_chains

# A DEF holds no core box, so the flow's own is taken
set die  [$block getDieArea]
set core [odb::Rect]
$core init {*}[lmap value [dict get $settings CORE_AREA] {expr {round($value * $dbu)}}]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ======================================================================
# Outline and utilization
# ======================================================================

set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
result [expr {abs($aspect - 1.2) < 0.005}] outline \
    [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Starting utilization counts the synthesized netlist's cells
set synth_area 0.0
set synth_cells 0
set handle [open $netlist_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr synth_cells
        }
    }
}
close $handle
set starting [expr {100.0 * $synth_area / $core_area}]
result [expr {$synth_cells > 0 && abs($starting - 53.0) <= 0.5}] utilization_start \
    [format "%.2f%% of the core from %d synthesized cells and macros (53%% +/- 0.5)" $starting $synth_cells]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "INFO  %-22s %.2f%% of the core as placed" utilization_placed \
    [expr {100.0 * $placed_area / $core_area}]]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$cells > 0 && $share <= 28.0}] slvt_share \
    [format "%d of %d cells SLVT, %.1f%% (limit 28%%)" $slvt $cells $share]

# ======================================================================
# Monitor keep-out
# ======================================================================

set keepout [list [expr {$die_ux - 25.0}] [expr {$die_uy - 25.0}] $die_ux $die_uy]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout_dbu]} {
        lappend intruders [$inst getName]
    }
}
result [expr {[llength $intruders] == 0}] keepout_cells \
    "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

set intruders {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$keepout_dbu]} {
                lappend intruders [$term getName]
            }
        }
    }
}
result [expr {[llength $intruders] == 0}] keepout_pins "[llength $intruders] pins in the keep-out"

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout_dbu]} {
        set blocked 1
    }
}
result $blocked keepout_placement "hard placement blockage over the keep-out"

set open_layers {}
for {set level 1} {$level <= 9} {incr level} {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M$level" && [covers $box {*}$keepout_dbu]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers M$level
    }
}
result [expr {[llength $open_layers] == 0}] keepout_routing \
    "routing obstructions on M1 to M9, uncovered: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# Routed wires are decoded point by point, and each straight piece
# between two points is held against the keep-out
set intruders 0
set decoder [odb::dbWireDecoder]
lassign $keepout_dbu keepout_lx keepout_ly keepout_ux keepout_uy
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box {*}$keepout_dbu]} {
                incr intruders
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last eq ""} {
                set last $point
            }
            lassign $last x0 y0
            lassign $point x1 y1
            if {min($x0, $x1) < $keepout_ux && max($x0, $x1) > $keepout_lx
                && min($y0, $y1) < $keepout_uy && max($y0, $y1) > $keepout_ly} {
                incr intruders
            }
            set last $point
        }
    }
}
result [expr {$intruders == 0}] keepout_wires "$intruders wire pieces in the keep-out"

# ======================================================================
# Rows
# ======================================================================

set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14.0} {
        lappend short [$row getName]
    }
    if {[overlaps $box {*}$keepout_dbu]} {
        lappend short "[$row getName] (keep-out)"
    }
}
result [expr {[llength $short] == 0}] rows "[llength $short] row pieces under 14 um or in the keep-out"

# ======================================================================
# Pin edges
# ======================================================================

proc expected_edge {name} {
    switch -glob -- $name {
        cand_*  { return left }
        dec_*   { return right }
        ctxld_* -
        ctxst_* { return top }
        apb_*   -
        pclk    -
        presetn -
        scan_*  -
        test_mode -
        clk     -
        rst_n   { return bottom }
    }
    return none
}

set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [string range $max_layer 1 end]
set misplaced {}
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set distance [dict create \
                left   [expr {[$box xMin] - [$die xMin]}] \
                right  [expr {[$die xMax] - [$box xMax]}] \
                bottom [expr {[$box yMin] - [$die yMin]}] \
                top    [expr {[$die yMax] - [$box yMax]}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            if {$edge ne [expected_edge $name] || [dict get $distance $edge] > 0} {
                lappend misplaced "$name ($edge)"
            }
            set level [string range [[$box getTechLayer] getName] 1 end]
            if {$level > $max_level} {
                lappend high $name
            }
        }
    }
}
result [expr {[llength $misplaced] == 0}] pin_edges \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result [expr {[llength $high] == 0}] pin_layers "[llength $high] pins above $max_layer"

# ======================================================================
# Macros
# ======================================================================

set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank[_\[]*([0-9]+)} [$inst getName] -> index]} {
        dict lappend banks $index $inst
    }
}
result [expr {[dict size $banks] == 9}] macro_banks "[dict size $banks] banks of fakeram_256x64 pairs"

set faults {}
set north {}
set south {}
set middle {}
dict for {index pair} $banks {
    if {[llength $pair] != 2} {
        lappend faults "bank $index has [llength $pair] macros"
        continue
    }
    set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
    lassign $pair left right
    set left_box  [$left getBBox]
    set right_box [$right getBBox]
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        lappend faults "bank $index oriented [$left getOrient] [$right getOrient]"
    }
    if {[$left_box yMin] != [$right_box yMin]} {
        lappend faults "bank $index not side by side"
    }
    set channel [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    if {$channel < 10.0 || $channel > 10.2} {
        lappend faults [format "bank %s channel %.3f um" $index $channel]
    }

    # Both pin edges face the channel
    foreach inst $pair side {xMax xMin} {
        set pin_box [[$inst findITerm "addr_in\[0\]"] getBBox]
        if {abs([$pin_box $side] - [[$inst getBBox] $side]) > 0.1 * $dbu} {
            lappend faults "bank $index [$inst getName] pins away from the channel"
        }
    }

    # Up to 2 um at one end of the channel may stay open for the SRAM
    # clock buffers beside the clock pins
    set room [expr {2 * $dbu}]
    set channel_boxes [list \
        [list [$left_box xMax] [$left_box yMin] [$right_box xMin] [expr {[$left_box yMax] - $room}]] \
        [list [$left_box xMax] [expr {[$left_box yMin] + $room}] [$right_box xMin] [$left_box yMax]]]
    set blocked 0
    foreach blockage [$block getBlockages] {
        foreach channel_box $channel_boxes {
            if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$channel_box]} {
                set blocked 1
            }
        }
    }
    if {!$blocked} {
        lappend faults "bank $index channel not blocked"
    }

    set centre [expr {([$left_box xMin] + [$right_box xMax]) / 2}]
    if {[$core yMax] - [$left_box yMax] < $dbu} {
        lappend north [list $index $centre]
    } elseif {[$left_box yMin] - [$core yMin] < $dbu} {
        lappend south [list $index $centre]
    } else {
        lappend middle [list $index [$right_box xMax]]
    }
}
result [expr {[llength $faults] == 0}] macro_pairs \
    "[llength $faults] faults in orientation, channel or blockage [lrange $faults 0 3]"

set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set nearest ""
set nearest_distance 1e12
foreach item $north {
    set distance [expr {abs([lindex $item 1] - $middle_x)}]
    if {$distance < $nearest_distance} {
        set nearest [lindex $item 0]
        set nearest_distance $distance
    }
}
set shape_ok [expr {[llength $north] == 4 && [llength $south] == 4 && [llength $middle] == 1
    && $nearest eq "0" && [$core xMax] - [lindex $middle 0 1] < $dbu}]
result $shape_ok macro_shape \
    "north [lmap item $north {lindex $item 0}], south [lmap item $south {lindex $item 0}],\
 east [lmap item $middle {lindex $item 0}], bank nearest the middle of the north row: $nearest"

# ======================================================================
# Scan chains
# ======================================================================

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach term [$net getBTerms] {
            return [$term getName]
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

# Scan inputs of the flops fed by a net, through buffers
proc serial_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $loads
}

proc reaches_port {net name} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getBTerms] {
            if {[$term getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return 0
}

set max_chain 600
set plan_chain [dict get $settings SCAN_MAX_CHAIN]
set sync_regex [dict get $settings SCAN_SYNC_REGEX]
set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFF} $master_name] && ![regexp {^DFFASR} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[llength $plain_flops] == 0}] scan_swap \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] flops without scan and a synchronous reset"

set chain 0
set lengths {}
set faults {}
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set clocks {}
    set complete 0
    while {$net ne "NULL" && [llength $members] <= [dict size $scan_flops]} {
        set loads [serial_loads $net]
        if {[llength $loads] == 0} {
            set complete [reaches_port $net "scan_out\[$chain\]"]
            break
        }
        if {[llength $loads] > 1} {
            lappend faults "chain $chain forks"
            break
        }
        set flop [lindex $loads 0]
        lappend members $flop
        dict incr scan_flops [$flop getName]
        set root [clock_root [$flop findITerm CLK]]
        if {$root ni $clocks} {
            lappend clocks $root
        }
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths [llength $members]
    if {!$complete} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $members] > $max_chain} {
        lappend faults "chain $chain holds [llength $members] flops"
    }
    if {[llength $clocks] != 1} {
        lappend faults "chain $chain mixes clocks $clocks"
    } else {
        set expected [expr {$chain in $pclk_chains ? "pclk" : "clk"}]
        if {$clocks ne $expected} {
            lappend faults "chain $chain is on $clocks, the constraints give it $expected"
        }
    }
    if {[llength $members] && [regexp $sync_regex [[lindex $members end] getName]]} {
        lappend faults "chain $chain ends on synchronizer flop [[lindex $members end] getName]"
    }
    incr chain
}
set missing 0
set repeated 0
dict for {name count} $scan_flops {
    if {$count == 0} {
        incr missing
    } elseif {$count > 1} {
        incr repeated
    }
}
if {$missing || $repeated} {
    lappend faults "$missing scan flops on no chain, $repeated on several"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {$chain > 0 && [llength $faults] == 0}] scan_chains \
    "$chain chains, longest $longest (limit $max_chain, plan $plan_chain) [lrange $faults 0 3]"

# The scan enable reaches every enable pin through a tree of buffers or
# inverter pairs
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set reached 0
set inverted 0
set pending [list [list $enable 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
            incr inverted $parity
        } elseif {[regexp {^(BUF|HB)} $master_name]} {
            lappend pending [list [output_net $inst] $parity]
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            lappend pending [list [output_net $inst] [expr {1 - $parity}]]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        incr enable_pins
    }
}
result [expr {$widest <= 100 && $reached == $enable_pins && $inverted == 0}] scan_enable_tree \
    "$reached of $enable_pins enable pins reached, $inverted inverted, widest net drives $widest (limit 100)"

# ======================================================================
# Routing layers
# ======================================================================

set layer_faults {}
foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [dict get $settings $name]
    if {![regexp {^M([1-9])$} $layer -> level] || $level > 7} {
        lappend layer_faults "$name = $layer"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer in {M8 M9}} {
                lappend layer_faults "[$net getName] on $layer"
            }
        }
    }
}
result [expr {[llength $layer_faults] == 0}] routing_layers \
    "signals on [dict get $settings MIN_ROUTING_LAYER] to $max_layer, M8 and M9 for supplies [lrange $layer_faults 0 3]"

# ======================================================================
# Verdict
# ======================================================================

puts "check_layout: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
exit 0
