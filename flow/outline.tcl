# ----------------------------------------------------------------------
# outline.tcl  Die and core from the synthesized area
# ----------------------------------------------------------------------

set utilization 0.53
set aspect      1.2
set margin      1.08

# ======================================================================
# Area of the netlist
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set total [expr {$cell_area + $macro_area}]

# ======================================================================
# Outline
# ======================================================================

# The die is exactly 1.2:1 and the core sits a fixed margin inside it,
# so the core's own height solves (1.2 h - 2 m)(h - 2 m) = area.
set site ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set site [[$inst getMaster] getSite]
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_target [expr {$total / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set rows        [expr {round(($die_height - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {round($aspect * $die_height * 1000.0) / 1000.0}]
set sites       [expr {int(floor(($die_width - 2.0 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]

set core_box [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_box [format "0 0 %.3f %.3f" $die_width $die_height]
set achieved [expr {100.0 * $total / ($core_width * $core_height)}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %s, die %s, utilization %.2f%%" \
    $cell_area $macro_area $core_box $die_box $achieved]

# A level whose outline was fixed at its RTL freeze names the file that
# holds it (PSE_OUTLINE_FIXED), and keeps it whatever its netlist's area
set source "from the synthesized netlist"
if {[info exists ::env(PSE_OUTLINE_FIXED)] && $::env(PSE_OUTLINE_FIXED) ne ""} {
    set handle [open $::env(PSE_OUTLINE_FIXED)]
    set fixed [read $handle]
    close $handle
    if {![regexp -line {^export DIE_AREA\s*=\s*(.+)$} $fixed -> die_box] ||
        ![regexp -line {^export CORE_AREA\s*=\s*(.+)$} $fixed -> core_box]} {
        error "outline: no DIE_AREA and CORE_AREA in $::env(PSE_OUTLINE_FIXED)"
    }
    lassign $core_box cx1 cy1 cx2 cy2
    set achieved [expr {100.0 * $total / (($cx2 - $cx1) * ($cy2 - $cy1))}]
    set source "as fixed in $::env(PSE_OUTLINE_FIXED)"
    puts [format "outline: fixed die %s, core %s, utilization %.2f%% with this netlist" \
        $die_box $core_box $achieved]
}

set handle [open $::env(WORK_HOME)/outline.mk w]
puts $handle "# Written by flow/outline.tcl $source"
puts $handle [format "# cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $achieved]
puts $handle "export DIE_AREA  = $die_box"
puts $handle "export CORE_AREA = $core_box"
close $handle
