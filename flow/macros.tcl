# ----------------------------------------------------------------------
# macros.tcl  Bank pairs in a C shape, channels and keep-out
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_ux  [um [$die xMax]]
set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ======================================================================
# Banks
# ======================================================================

# Each bank holds two macros, found by the bank index in the path
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {bank[_\[]*([0-9]+)} $name -> index]} {
        utl::error FLW 901 "macro $name has no bank index in its path"
    }
    dict lappend banks $index $inst
}

if {[dict size $banks] != 9} {
    utl::error FLW 902 "found [dict size $banks] banks, the floorplan holds 9"
}

# The low half goes left of the channel, mirrored
proc high_half {inst} {
    return [regexp -nocase {(^|[^a-z])(hi|high)([^a-z]|$)|\[1\]$} [$inst getName]]
}

proc half_order {a b} {
    set order [expr {[high_half $a] - [high_half $b]}]
    if {$order != 0} {
        return $order
    }
    return [string compare [$a getName] [$b getName]]
}

set sample [lindex [dict get $banks 0] 0]
set macro_width  [um [[$sample getMaster] getWidth]]
set macro_height [um [[$sample getMaster] getHeight]]
set channel      10.0
set pair_width   [expr {2.0 * $macro_width + $channel}]
set pair_gap     1.08
set pair_pitch   [expr {$pair_width + $pair_gap}]
set keepout      25.0

# The clock pin lies at one end of the macro's west edge, and the end of
# the channel beside it is left for the SRAM clock buffers
set clock_room     1.62
set clock_pin_high 0
foreach mterm [[$sample getMaster] getMTerms] {
    if {[$mterm getName] eq "clk"} {
        set clock_pin_high [expr {[[$mterm getBBox] yMin] > [[$sample getMaster] getHeight] / 2}]
    }
}
set mouth_depth   10.0
set mouth_margin  4.0

# ======================================================================
# Pair slots
# ======================================================================

# North row from the west edge, clear of the keep-out
set north_y [expr {$core_uy - $macro_height}]
set north_slots {}
for {set slot 0} {$slot < 4} {incr slot} {
    lappend north_slots [expr {$core_lx + $slot * $pair_pitch}]
}
if {$core_lx + 4 * $pair_pitch > $die_ux - $keepout} {
    utl::error FLW 903 "north row runs into the keep-out"
}

# B0 takes the north slot nearest the middle, under the context pins
set middle [expr {($core_lx + $core_ux) / 2.0}]
set best 0
for {set slot 1} {$slot < 4} {incr slot} {
    set distance [expr {abs([lindex $north_slots $slot] + $pair_width / 2.0 - $middle)}]
    set best_distance [expr {abs([lindex $north_slots $best] + $pair_width / 2.0 - $middle)}]
    if {$distance < $best_distance} {
        set best $slot
    }
}
set places [list [list [lindex $north_slots $best] $north_y]]
for {set slot 0} {$slot < 4} {incr slot} {
    if {$slot != $best} {
        lappend places [list [lindex $north_slots $slot] $north_y]
    }
}

# South row flush with both ends, the gap in the middle for the pins
lappend places [list $core_lx $core_ly]
lappend places [list [expr {$core_lx + $pair_pitch}] $core_ly]
lappend places [list [expr {$core_ux - $pair_width - $pair_pitch}] $core_ly]
lappend places [list [expr {$core_ux - $pair_width}] $core_ly]
if {$core_ux - $core_lx < 4 * $pair_pitch + 14.0} {
    utl::error FLW 904 "south row leaves no gap for the pins"
}

# Ninth pair in the east of the middle band, under the north row
set band_gap 10.0
lappend places [list [expr {$core_ux - $pair_width}] \
    [expr {$north_y - $band_gap - $macro_height}]]

# ======================================================================
# Placement
# ======================================================================

# Bank order follows the index, so B0 lands in the first place
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach index [lsort -integer [dict keys $banks]] place $places {
    set pair [lsort -command half_order [dict get $banks $index]]
    if {[llength $pair] != 2} {
        utl::error FLW 905 "bank $index has [llength $pair] macros"
    }
    lassign $place x y
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set right_x [expr {ceil(($x + $macro_width + $channel) / $site_width - 1e-6) * $site_width}]
    set overflow [expr {$right_x + $macro_width - $core_ux}]
    if {$overflow > 1e-6} {
        set shift [expr {ceil($overflow / $site_width - 1e-6) * $site_width}]
        set x [expr {$x - $shift}]
        set right_x [expr {$right_x - $shift}]
    }
    # The placer puts pins on tracks, so a macro may move up a little
    place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [[lindex $pair 1] getName] -location [list $right_x $y] -orientation R0
    if {[[[lindex $pair 0] getBBox] yMax] > [$core yMax]} {
        set y [expr {$y - 0.048}]
        foreach inst $pair {
            $inst setPlacementStatus PLACED
        }
        place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [[lindex $pair 1] getName] -location [list $right_x $y] -orientation R0
    }
    foreach inst $pair {
        $inst setPlacementStatus FIRM
    }

    # Pin channel holds no cells, but for the SRAM clock buffers at the
    # clock pins' end
    set left_box  [[lindex $pair 0] getBBox]
    set right_lx  [um [[[lindex $pair 1] getBBox] xMin]]
    set channel_ly [um [$left_box yMin]]
    set channel_uy [um [$left_box yMax]]
    if {$clock_pin_high} {
        set channel_uy [expr {$channel_uy - $clock_room}]
    } else {
        set channel_ly [expr {$channel_ly + $clock_room}]
    }
    create_blockage -region [list [um [$left_box xMax]] $channel_ly $right_lx $channel_uy]

    # Each open end of the channel is kept free of the placer's cells, so
    # that the wires into the pins find room. Without it global routing
    # overflowed the horizontal layers under bank 0's channel. The block
    # is soft, because a partial one over the fixed taps fails the
    # placement check, and repair and tree buffers may still use it.
    set mouth_lx [expr {[um [$left_box xMax]] - $mouth_margin}]
    set mouth_ux [expr {$right_lx + $mouth_margin}]
    set pair_ly  [um [$left_box yMin]]
    set pair_uy  [um [$left_box yMax]]
    if {$pair_uy < $core_uy - 1.0} {
        create_blockage -region [list $mouth_lx $pair_uy $mouth_ux [expr {$pair_uy + $mouth_depth}]] -soft
    }
    if {$pair_ly > $core_ly + 1.0} {
        create_blockage -region [list $mouth_lx [expr {$pair_ly - $mouth_depth}] $mouth_ux $pair_ly] -soft
    }
    puts [format "bank %d: %s MY, %s R0 at (%.3f %.3f)" $index \
        [[lindex $pair 0] getName] [[lindex $pair 1] getName] $x $y]
}

# ======================================================================
# Monitor keep-out
# ======================================================================

# No cells, pins or wires on any layer in the north-east corner
set keepout_box [list [expr {$die_ux - $keepout}] [expr {$die_uy - $keepout}] $die_ux $die_uy]
create_blockage -region $keepout_box
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [regexp {^M[1-9]$} [$layer getName]]} {
        lassign $keepout_box lx ly ux uy
        odb::dbObstruction_create $block $layer \
            [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    }
}
