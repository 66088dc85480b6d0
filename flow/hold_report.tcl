# ----------------------------------------------------------------------
# hold_report.tcl  Hold buffers and hold slack by endpoint class
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ODB) $::env(HOLD_ODB_SDC)

set block  [ord::get_db_block]
set margin $::env(HOLD_MARGIN_PS)
set out    [open $::env(HOLD_REPORT) w]
set classes {sram scan register input output other}

# ======================================================================
# Endpoint classes
# ======================================================================

proc sink_class {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[regexp {^(addr_in|wd_in|we_in|ce_in)} $name]} {
            return sram
        }
        return other
    }
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        if {$name eq "SI"} {
            return scan
        }
        if {$name eq "D"} {
            return register
        }
    }
    return other
}

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

# Class of a path's endpoint, with registers fed from a port apart
proc path_class {block path} {
    set pin   [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $pin is_port]} {
        return output
    }
    set class [sink_class [$block findITerm [get_full_name $pin]]]
    if {$class eq "register" && [get_property $start is_port]} {
        return input
    }
    return $class
}

# ======================================================================
# Hold buffers
# ======================================================================

# Buffers are classed by the worst fast-corner hold path through them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffers {}
foreach class $classes {
    dict set count $class 0
    dict set buffer_area $class 0.0
}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    lappend buffers [$inst getName]
    set path [find_timing_paths -path_delay min -corner fast -through [get_pins [$inst getName]/Y]]
    set class [expr {[llength $path] == 1 ? [path_class $block $path] : "other"}]
    dict incr count $class
    set master [$inst getMaster]
    dict set buffer_area $class [expr {[dict get $buffer_area $class] \
        + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr masters [$master getName]
}

puts $out "hold buffers in $::env(HOLD_ODB): [llength $buffers]"
puts $out [format "%-10s %8s %10s" class buffers area_um2]
foreach class $classes {
    puts $out [format "%-10s %8d %10.1f" $class [dict get $count $class] [dict get $buffer_area $class]]
}
puts $out "cells used:"
dict for {name number} $masters {
    puts $out [format "  %-24s %6d" $name $number]
}

# ======================================================================
# Slack without them
# ======================================================================

# The buffers come out and the placement estimate of the wires is used,
# as during repair. remove_buffers takes every buffer when given none.
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}

# Each mode of the sign-off constraints in turn, both corners
foreach mode_sdc $::env(HOLD_MODES) {
    lassign [split $mode_sdc =] mode sdc
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    foreach corner {slow fast} {
        foreach class $classes {
            dict set worst $class ""
            dict set below_zero $class 0
            dict set below_margin $class 0
        }
        set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $margin]
        foreach path $paths {
            set slack [get_property $path slack]
            set class [path_class $block $path]
            if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
            }
            if {$slack < 0} {
                dict incr below_zero $class
            }
            dict incr below_margin $class
        }
        puts $out ""
        puts $out "mode $mode, corner $corner, placement estimate, without hold buffers"
        puts $out [format "%-10s %10s %10s %12s" class worst_ps "< 0 ps" "< $margin ps"]
        foreach class $classes {
            set value [dict get $worst $class]
            puts $out [format "%-10s %10s %10d %12d" $class \
                [expr {$value eq "" ? "-" : [format %.1f $value]}] \
                [dict get $below_zero $class] [dict get $below_margin $class]]
        }
    }
}
close $out
