# ----------------------------------------------------------------------
# wiring.tcl  Nets at B8's west face and under B0
# ----------------------------------------------------------------------

set report_name $::env(WIRING_REPORT)

# A routed database, or a netlist alone for the count of B0's port
if {[info exists ::env(WIRING_ODB)]} {
    read_db $::env(WIRING_ODB)
    set source $::env(WIRING_ODB)
    set placed 1
} else {
    # Only connections are read, so the cells need no timing views
    suppress_message ORD 2011
    foreach lef $::env(WIRING_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(WIRING_NETLIST)
    link_design pse
    set source $::env(WIRING_NETLIST)
    set placed 0
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ======================================================================
# Banks
# ======================================================================

set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {bank[_\[]*([0-9]+)} [plain [$inst getName]] -> index]} {
        utl::error FLW 1501 "macro [$inst getName] has no bank index in its path"
    }
    dict lappend banks $index $inst
}
for {set index 0} {$index < 9} {incr index} {
    if {![dict exists $banks $index]} {
        utl::error FLW 1502 "bank $index is missing from $source"
    }
    if {[llength [dict get $banks $index]] != 2} {
        utl::error FLW 1503 "bank $index has [llength [dict get $banks $index]] macros"
    }
}

set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.} [plain [$inst getName]] -> lane]
        && [lsearch -exact $lanes $lane] < 0} {
        lappend lanes $lane
    }
}
if {[llength $lanes] == 0} {
    utl::error FLW 1504 "no lane cells in $source"
}

# ======================================================================
# Units of a net
# ======================================================================

# Buffers and inverters of synthesis and repair are looked through, so a
# net is named by the unit that forms its signal and the units that use it
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc unit_of {inst} {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.} $name]} {
        return lane
    }
    if {[regexp {^u_bank_[0-9]+\.} $name]} {
        return bank
    }
    if {[regexp {^(u_[a-z]+)\.} $name -> unit]} {
        return [string range $unit 2 end]
    }
    return top
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc origin {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [unit_of $inst]
        }
        set input [signal_input $inst]
        if {$input eq "NULL"} {
            return [unit_of $inst]
        }
        set net [$input getNet]
    }
    return top
}

proc users {net} {
    set found {}
    set queue [list $net]
    for {set depth 0} {$depth < 16 && [llength $queue] > 0} {incr depth} {
        set following {}
        foreach item $queue {
            if {[llength [$item getBTerms]] > 0} {
                lappend found port
            }
            foreach iterm [$item getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend following [$output getNet]
                        }
                    }
                } else {
                    lappend found [unit_of $inst]
                }
            }
        }
        set queue $following
    }
    return [lsort -unique $found]
}

set classes {read_mux lane_write merge bank context lookup lane other}
set class_titles [dict create \
    read_mux   "read-mux inputs, bank to lane" \
    lane_write "lane write data and requests" \
    merge      "merge engine and banks" \
    bank       "bank arbiter and port mux" \
    context    "context port and its pins" \
    lookup     "lookups, lanes and valid maps" \
    lane       "inside a lane" \
    other      "other"]

proc net_class {net} {
    set from [origin $net]
    set to   [users $net]
    set banked [expr {"bank" in $to || "sram" in $to}]
    if {$from eq "sram" && "lane" in $to} {
        return read_mux
    }
    if {$from eq "lane" && $banked} {
        return lane_write
    }
    if {($from eq "version" && $banked) || ($from eq "sram" && "version" in $to)} {
        return merge
    }
    if {$from eq "context" || "context" in $to} {
        return context
    }
    if {$from eq "bank" && [llength [lsearch -all -inline -not -regexp $to {^(bank|sram)$}]] == 0} {
        return bank
    }
    if {($from eq "lane" && "version" in $to) || ($from eq "version" && "lane" in $to)} {
        return lookup
    }
    if {$from eq "lane" && $to eq "lane"} {
        return lane
    }
    return other
}

# ======================================================================
# Lane write data at B0's port
# ======================================================================

# Registers in the input cone of B0's macros, through all combinational
# cells. B0 is written by the context load and the merge engine alone,
# so every lane register found behind its data inputs is dead wiring.
proc cone_registers {iterms} {
    set seen [dict create]
    set registers [dict create]
    set queue $iterms
    while {[llength $queue] > 0} {
        set following {}
        foreach iterm $queue {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[is_register $inst]} {
                dict set registers [plain [$inst getName]] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend following $input
                }
            }
        }
        set queue $following
    }
    return [dict keys $registers]
}

set data_inputs {}
set control_inputs {}
foreach macro [dict get $banks 0] {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match wd_in* $pin]} {
            lappend data_inputs $iterm
        } elseif {[regexp {^(addr_in|we_in|ce_in)} $pin]} {
            lappend control_inputs $iterm
        }
    }
}

set write_data_bits 0
foreach name [cone_registers $data_inputs] {
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.forward_data\[} $name]} {
        incr write_data_bits
    }
}
set write_request_bits 0
foreach name [cone_registers $control_inputs] {
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.wr_(bank|row|valid)} $name]} {
        incr write_request_bits
    }
}

# Data inputs of B0 that a lane write-data register reaches at all
set reached_inputs 0
foreach iterm $data_inputs {
    foreach name [cone_registers [list $iterm]] {
        if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.forward_data\[} $name]} {
            incr reached_inputs
            break
        }
    }
}

set report [open $report_name w]
puts $report "source   $source"
puts $report "lanes    [llength $lanes]"
puts $report ""
puts $report "Lane write data at the port of B0"
puts $report [format "  %-48s %6d of %d" "lane write-data bits into B0's data inputs" \
    $write_data_bits [expr {128 * [llength $lanes]}]]
puts $report [format "  %-48s %6d of %d" "B0 data inputs (wd_in) reached by them" $reached_inputs [llength $data_inputs]]
puts $report [format "  %-48s %6d" "lane write request and row bits into B0" $write_request_bits]

set figures [dict create lanes [llength $lanes] b0_lane_write_bits $write_data_bits \
    b0_inputs_with_lane_data $reached_inputs b0_lane_request_bits $write_request_bits]

proc write_figures {figures} {
    set handle [open $::env(WIRING_FIGURES) w]
    dict for {key value} $figures {
        puts $handle "$key $value"
    }
    close $handle
}

if {!$placed} {
    close $report
    write_figures $figures
    utl::info FLW 1510 "B0 port: $write_data_bits lane write-data bits reach its data inputs"
    exit 0
}

# ======================================================================
# Guides
# ======================================================================

set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        incr guided
    }
}
if {$guided == 0} {
    utl::error FLW 1506 "$source holds no routing guides: it has not been globally routed"
}

# ======================================================================
# Areas
# ======================================================================

proc pair_box {pair} {
    set boxes [lmap inst $pair {$inst getBBox}]
    set lx [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set ly [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set ux [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set uy [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [list $lx $ly $ux $uy]
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 1505 "$source has no gcell grid: it has not been globally routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

# The face is the west edge of B8's west macro, and it is taken at the
# gcell edge nearest to it, where the guides can show a crossing
lassign [pair_box [dict get $banks 8]] face_x face_ly - face_uy
set face_edge [lindex $grid_x 0]
foreach x $grid_x {
    if {abs($x - $face_x) < abs($face_edge - $face_x)} {
        set face_edge $x
    }
}

# The area under B0 is the band of run route-004's hot spot (y 120 to
# 137 um in 1.0), 17 um deep below B0's south edge and as wide as B0
set under_depth 17.0
lassign [pair_box [dict get $banks 0]] under_lx under_uy under_ux -
set under_ly [expr {$under_uy - round($under_depth * $dbu)}]

# ======================================================================
# Nets at the face and under B0
# ======================================================================

set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layer_names [$layer getName]
        dict set direction [$layer getName] [string index [$layer getDirection] 0]
    }
}

set guide_count 0
set crossing [dict create]
set under [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        incr guide_count
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set lx [$box xMin]
        set ly [$box yMin]
        set ux [$box xMax]
        set uy [$box yMax]
        if {$lx < $face_edge && $ux > $face_edge && $ly < $face_uy && $uy > $face_ly} {
            dict set crossing $net $layer 1
        }
        if {$lx < $under_ux && $ux > $under_lx && $ly < $under_uy && $uy > $under_ly} {
            dict set under $net $layer 1
        }
    }
}

# Nets by layer, by layer direction and by class
proc tally {nets} {
    set counts [dict create]
    dict for {net layers} $nets {
        set directions {}
        foreach layer [dict keys $layers] {
            dict incr counts layer.$layer
            lappend directions [dict get $::direction $layer]
        }
        foreach way [lsort -unique $directions] {
            dict incr counts direction.$way
        }
        dict incr counts class.[net_class $net]
        dict incr counts all
    }
    return $counts
}

proc count_of {counts key} {
    return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# ======================================================================
# Gcell usage
# ======================================================================

proc cells_over {grid_list low high} {
    set found {}
    set count [llength $grid_list]
    for {set index 0} {$index < $count} {incr index} {
        set start [lindex $grid_list $index]
        set end [expr {$index + 1 < $count ? [lindex $grid_list [expr {$index + 1}]] : $start + 1}]
        if {$start < $high && $end > $low} {
            lappend found $index
        }
    }
    return $found
}

# Usage holds the guides' tracks and the blocked ones alike, so a gcell
# over a macro on M1 to M4 is full without a wire
proc usage {lx ly ux uy} {
    set columns [cells_over $::grid_x $lx $ux]
    set rows [cells_over $::grid_y $ly $uy]
    set rows_out {}
    foreach name $::layer_names {
        set layer [$::tech findLayer $name]
        set capacity 0
        set used 0
        set full 0
        set over 0
        set worst 0.0
        foreach column $columns {
            foreach row $rows {
                set cell_capacity [$::grid getCapacity $layer $column $row]
                set cell_usage [$::grid getUsage $layer $column $row]
                set capacity [expr {$capacity + $cell_capacity}]
                set used [expr {$used + $cell_usage}]
                if {$cell_capacity > 0} {
                    if {$cell_usage >= $cell_capacity} {
                        incr full
                    }
                    if {$cell_usage > $cell_capacity} {
                        incr over
                    }
                    set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
                }
            }
        }
        if {$capacity > 0} {
            lappend rows_out [list $name $capacity $used $full $over $worst]
        }
    }
    return [list [expr {[llength $columns] * [llength $rows]}] $rows_out]
}

# ======================================================================
# Report
# ======================================================================

proc usage_table {report label cells} {
    lassign $cells gcells layers
    puts $report [format "  gcell usage %s, %d gcells" $label $gcells]
    puts $report [format "    %-6s %10s %10s %8s %8s %8s %8s" layer capacity usage "usage %" full over worst]
    foreach row $layers {
        lassign $row name capacity used full over worst
        puts $report [format "    %-6s %10.0f %10.0f %8.1f %8d %8d %7.0f%%" $name $capacity $used \
            [expr {100.0 * $used / $capacity}] $full $over [expr {100.0 * $worst}]]
    }
}

proc area_report {report title nets} {
    set counts [tally $nets]
    puts $report "\n$title"
    puts $report [format "  %-48s %6d" "nets" [count_of $counts all]]
    puts $report [format "  %-48s %6d" "on horizontal layers" [count_of $counts direction.H]]
    puts $report [format "  %-48s %6d" "on vertical layers" [count_of $counts direction.V]]
    foreach name $::layer_names {
        if {[count_of $counts layer.$name] > 0} {
            puts $report [format "    %-46s %6d" "$name ([dict get $::direction $name])" [count_of $counts layer.$name]]
        }
    }
    puts $report "  by origin"
    foreach class $::classes {
        puts $report [format "    %-46s %6d" [dict get $::class_titles $class] [count_of $counts class.$class]]
    }
    return $counts
}

puts $report "\nNets are counted as routed, so each buffered piece of a signal counts once."
puts $report "A net crosses the face where one of its guides spans the gcell edge there."

set face_counts [area_report $report [format "B8 west face: x %.3f um (gcell edge %.3f um), y %.3f to %.3f um" \
    [um $face_x] [um $face_edge] [um $face_ly] [um $face_uy]] $crossing]
usage_table $report "in the column west of the edge" [usage [expr {$face_edge - 1}] $face_ly $face_edge $face_uy]

set approach 40.0
usage_table $report [format "on the approach, x %.3f to %.3f um" [expr {[um $face_x] - $approach}] [um $face_x]] \
    [usage [expr {$face_x - round($approach * $dbu)}] $face_ly $face_x $face_uy]

set under_counts [area_report $report [format "Under B0: x %.3f to %.3f um, y %.3f to %.3f um" \
    [um $under_lx] [um $under_ux] [um $under_ly] [um $under_uy]] $under]
usage_table $report "in the area" [usage $under_lx $under_ly $under_ux $under_uy]

# Whole die, as a check of the grid against the router's own figure
set die [$block getDieArea]
lassign [usage [$die xMin] [$die yMin] [$die xMax] [$die yMax]] gcells layers
set die_over 0
foreach row $layers {
    incr die_over [lindex $row 4]
}
puts $report [format "\nWhole die: %d gcells, %d gcells over capacity (each layer counted), %d guides" \
    $gcells $die_over $guide_count]
close $report

# ======================================================================
# Figures
# ======================================================================

dict set figures face_nets [count_of $face_counts all]
dict set figures under_nets [count_of $under_counts all]
foreach class $classes {
    dict set figures face_$class [count_of $face_counts class.$class]
    dict set figures under_$class [count_of $under_counts class.$class]
}
dict set figures die_gcells_over $die_over
dict set figures guides $guide_count

write_figures $figures

utl::info FLW 1511 "B8 face [count_of $face_counts all] nets, under B0 [count_of $under_counts all] nets,\
 B0 port $write_data_bits lane write-data bits"
