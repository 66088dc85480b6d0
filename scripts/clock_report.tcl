# ----------------------------------------------------------------------
# clock_report.tcl  Skew at port registers and SRAM clock pins
# ----------------------------------------------------------------------

set def_file  $::env(CLOCK_DEF)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc_file  [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set kit       [expr {[info exists ::env(CLOCK_KIT)] ? $::env(CLOCK_KIT) : "build/kit/asap7"}]
set report    [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set limit_ps  30.0

# ======================================================================
# Inputs
# ======================================================================

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef

# The SRAM has a typical view only, which stands in at every corner
set corners {slow SS fast FF typical TT}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach lib [lsort [glob $kit/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_${tag}_*.lib* \
                            $kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_*.lib*]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
}
read_def $def_file

# Clock arrivals do not depend on the port budgets, so the constraints
# are read with ideal budgets, which is far quicker
set ::clock_tree_built 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    source $kit/setRC.tcl
    estimate_parasitics -placement
}

# ======================================================================
# Arrivals
# ======================================================================

# Rising clock arrival at a pin, midway between early and late, in ps,
# with the clock's name
proc arrival {pin corner} {
    if {$pin eq ""} {
        return {}
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

# Clock pins by instance name, looked up once, since a name lookup of
# its own would search the whole design for every pin
set clock_pins [dict create]
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
}

# The database escapes brackets in instance names and the timer does not
proc pin_of {inst_name pin_name} {
    set inst_name [string map {\\ {}} $inst_name]
    if {![dict exists $::clock_pins $inst_name]} {
        return {}
    }
    return [dict get $::clock_pins $inst_name]
}

# Port registers load a functional input or drive a functional output
# through logic alone. Clocks, resets and test ports are left out, and
# the cones end at registers and macros.
set block [ord::get_db_block]
set skipped {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

set port_registers [dict create]
set forward {}
set backward {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set keep [expr {[$term getSigType] ni {POWER GROUND}}]
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            set keep 0
        }
    }
    if {!$keep || [$term getNet] eq "NULL"} {
        continue
    }
    if {[$term getIoType] eq "INPUT"} {
        lappend forward [$term getNet]
    } else {
        lappend backward [$term getNet]
    }
}

set seen [dict create]
while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set port_registers [$inst getName] input
            }
        } elseif {[is_logic $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
}

set seen [dict create]
while {[llength $backward]} {
    set backward [lassign $backward net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            dict set port_registers [$inst getName] output
        } elseif {[is_logic $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}

# ======================================================================
# Trunk
# ======================================================================

# From the clk pin through buffers that drive one buffer each, up to the
# first branching net
set trunk {}
set net [[$block findBTerm clk] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
    }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV|CKINV)} [[[lindex $loads 0] getMaster] getName]]} {
        break
    }
    set inst [lindex $loads 0]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    lappend trunk [format "%s (%.1f, %.1f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
}
set branches [llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]]

# ======================================================================
# Report
# ======================================================================

proc stats {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines {}
lappend lines [format "%-8s %-5s %-16s %7s %9s %9s %9s %11s" \
    corner clock group count "min ps" "mean ps" "max ps" "off mean ps"]
set failures {}
foreach corner [dict keys $corners] {
    set all [dict create]
    set ports [dict create]
    set unclocked 0
    foreach inst [$block getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set name [$inst getName]
        set found [arrival [pin_of $name CLK] $corner]
        if {$found eq ""} {
            incr unclocked
            continue
        }
        lassign $found clock time
        dict lappend all $clock $time
        if {[dict exists $port_registers $name]} {
            dict lappend ports $clock [list $name $time]
        }
    }

    if {$unclocked > 0} {
        lappend failures "$corner: $unclocked registers without a clock arrival"
    }

    foreach clock [lsort [dict keys $all]] {
        lassign [stats [dict get $all $clock]] count low mean high
        lappend lines [format "%-8s %-5s %-16s %7d %9.1f %9.1f %9.1f %11s" \
            $corner $clock registers $count $low $mean $high ""]

        if {![dict exists $ports $clock]} {
            continue
        }
        set times [lmap item [dict get $ports $clock] {lindex $item 1}]
        lassign [stats $times] count low mean high
        set worst ""
        set worst_off 0.0
        foreach item [dict get $ports $clock] {
            lassign $item name time
            if {abs($time - $mean) > $worst_off} {
                set worst_off [expr {abs($time - $mean)}]
                set worst $name
            }
        }
        lappend lines [format "%-8s %-5s %-16s %7d %9.1f %9.1f %9.1f %11.1f" \
            $corner $clock "port registers" $count $low $mean $high $worst_off]
        if {$worst_off > $limit_ps} {
            lappend failures [format "%s %s: %s is %.1f ps off the port registers' mean" \
                $corner $clock $worst $worst_off]
        }

        if {$clock eq "clk" && [llength $srams]} {
            set sram_times {}
            foreach name $srams {
                set found [arrival [pin_of $name clk] $corner]
                if {$found ne ""} {
                    lappend sram_times [lindex $found 1]
                }
            }
            lassign [stats $sram_times] sram_count sram_low sram_mean sram_high
            set sram_off [expr {$sram_count ? max(abs($sram_low - $mean), abs($sram_high - $mean)) : 0.0}]
            lappend lines [format "%-8s %-5s %-16s %7d %9.1f %9.1f %9.1f %11.1f" \
                $corner $clock "SRAM clock pins" $sram_count $sram_low $sram_mean $sram_high $sram_off]
            if {$sram_count != [llength $srams]} {
                lappend failures "$corner: [expr {[llength $srams] - $sram_count}] SRAM clock pins unclocked"
            }
        }
    }
}

if {[dict size $port_registers] == 0} {
    lappend failures "no port registers found"
}

lappend lines ""
lappend lines "clk trunk: [join $trunk { -> }], then $branches branches"
lappend lines "[dict size $port_registers] port registers, limit $limit_ps ps off their mean at each corner"
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
lappend lines [format "clock_report: %s" [expr {[llength $failures] ? "FAIL" : "PASS"}]]

if {$report ne ""} {
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
}
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
