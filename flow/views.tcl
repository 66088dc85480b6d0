# ----------------------------------------------------------------------
# views.tcl  Timing, parasitics and abstract views of one corner
# ----------------------------------------------------------------------

set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set out_dir $::env(VIEW_DIR)
file mkdir $out_dir

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ======================================================================
# Parasitics
# ======================================================================

# The routed timing's extraction, as sign-off makes it. ASAP7 has one
# set of extraction rules, so every corner gets the same values, written
# once for each corner.
file copy -force $::env(VIEW_SPEF) $out_dir/pse.$corner.spef

# ======================================================================
# Constraints
# ======================================================================

# The copy of the constraints has no driving cell, because a timing
# model would count the port driver into every arc. The parasitics come
# first, because the port budgets count from the mean clock arrival, and
# again after set_load.
set ::clock_tree_built 1
read_spef $out_dir/pse.$corner.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/pse.$corner.spef
write_sdc $out_dir/pse.$mode.$corner.sdc

report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end

# ======================================================================
# Views
# ======================================================================

if {$mode eq "func"} {
    write_timing_model -library_name pse_$corner -cell_name pse $out_dir/pse.$corner.lib
}
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# ======================================================================
# Monitor keep-out in the abstract
# ======================================================================

# The abstract obstructs the whole outline on every layer, the monitor's
# corner included. Each such obstruction is written again as a polygon
# around the keep-out, so that the chip can place the monitor there.
if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]

    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set keepout $box
        }
    }
    if {$keepout eq ""} {
        utl::error FLW 980 "no keep-out obstruction at the north-east corner"
    }

    set width    [expr {[$die xMax] / double($dbu)}]
    set height   [expr {[$die yMax] / double($dbu)}]
    set corner_x [expr {[$keepout xMin] / double($dbu)}]
    set corner_y [expr {[$keepout yMin] / double($dbu)}]
    set polygon  [format "POLYGON 0 0 %g 0 %g %g %g %g %g %g 0 %g ;" \
        $width $width $corner_y $corner_x $corner_y $corner_x $height $height]

    set handle [open $::env(VIEW_LEF)]
    set lines [split [read $handle] "\n"]
    close $handle

    set cut 0
    set in_obs 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]
                  && abs($lx) < 1e-3 && abs($ly) < 1e-3
                  && abs($ux - $width) < 1e-3 && abs($uy - $height) < 1e-3} {
            set line "$indent$polygon"
            incr cut
        }
        lappend output $line
    }
    if {$cut == 0} {
        utl::error FLW 981 "no whole-outline obstruction found in the abstract"
    }

    set handle [open $::env(VIEW_LEF) w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    puts [format "keep-out: %d obstructions cut at (%g %g) to (%g %g)" $cut $corner_x $corner_y $width $height]
}
