# ----------------------------------------------------------------------
# patch.tcl  Netlist change of release 1.1 on the routed block
# ----------------------------------------------------------------------

# Flops have only QN, and synthesis keeps each register at the RTL's
# polarity, so QN is the complement of the register named below.

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}
set eco_removed {}

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1101 "no cell $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[cell $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 1102 "no net on $name/$pin"
    }
    return [$iterm getNet]
}

# QN of a register, the complement of its value
proc register_n {register} {
    foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
        set inst [[ord::get_db_block] findInst $register$suffix]
        if {$inst ne "NULL"} {
            return [pin_net [$inst getName] QN]
        }
    }
    utl::error FLW 1103 "no register $register"
}

# New cell with its inputs on the given nets and its output on a new net
proc add_cell {name master inputs {output Y}} {
    global eco_cells eco_nets
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        utl::error FLW 1104 "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master eco1_$name]
    dict for {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        if {[lsearch -exact $eco_nets $net] < 0} {
            lappend eco_nets $net
        }
    }
    set net [odb::dbNet_create $block eco1_${name}_out]
    [$inst findITerm $output] connect $net
    lappend eco_cells $inst
    lappend eco_nets $net
    return $net
}

proc move_pin {name pin net} {
    global eco_nets
    set iterm [[cell $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    foreach changed [list $old $net] {
        if {$changed ne "NULL" && [lsearch -exact $eco_nets $changed] < 0} {
            lappend eco_nets $changed
        }
    }
}

# ======================================================================
# Clipped values in the cost unit
# ======================================================================

# A branch's own cost: bits 44:40 of its formed sum in a valid cycle
set clips {}
foreach lane {0 1 2} {
    set bits {}
    foreach bit {40 41 42 43 44} {
        lappend bits [register_n "u_cost.formed_sum\[$lane\]\[$bit\]"]
    }
    set all_low [add_cell formed_low_$lane AND5x1_ASAP7_75t_L \
        [dict create A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] E [lindex $bits 4]]]
    lappend clips [add_cell formed_clip_$lane NOR2x1_ASAP7_75t_L \
        [dict create A [register_n "u_cost.formed_valid\[$lane\]"] B $all_low]]
}

# A total: bit 40 of the registered sum in a valid cycle
lappend clips [add_cell total_clip NOR2x1_ASAP7_75t_L \
    [dict create A [register_n u_cost.total_valid] B [register_n "u_cost.total_raw\[40\]"]]]

# A split sum: the carry out of the parent sum in the cycle of the add.
# That carry is the majority of bit 39 of both operands and the carry
# into bit 39, so it is the one majority cell that reads both bit 39
# registers.
proc reads_register {net register} {
    set source [register_n $register]
    if {$net eq $source} {
        return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    return [expr {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] eq $source}]
}

set carry NULL
foreach inst [$block getInsts] {
    if {![string match MAJ* [[$inst getMaster] getName]]} {
        continue
    }
    set operands 0
    foreach pin {A B C} {
        set net [[$inst findITerm $pin] getNet]
        if {[reads_register $net "u_cost.sum_base\[39\]"] || [reads_register $net "u_cost.sum_winner\[39\]"]} {
            incr operands
        }
    }
    if {$operands == 2} {
        if {$carry ne "NULL"} {
            utl::error FLW 1105 "two carry cells of the parent sum"
        }
        set carry [[$inst findITerm Y] getNet]
    }
}
if {$carry eq "NULL"} {
    utl::error FLW 1106 "no carry cell of the parent sum"
}
utl::info FLW 1107 "parent sum carry: [$carry getName]"

set carry_n [add_cell carry_n INVx1_ASAP7_75t_L [dict create A $carry]]
lappend clips [add_cell split_clip NOR2x1_ASAP7_75t_L \
    [dict create A [register_n u_cost.sum_add] B $carry_n]]

set saturate [add_cell saturate OR5x1_ASAP7_75t_L \
    [dict create A [lindex $clips 0] B [lindex $clips 1] C [lindex $clips 2] D [lindex $clips 3] E [lindex $clips 4]]]

# ======================================================================
# SATURATED register
# ======================================================================

# Register address decode: bits 11:5 and 1:0 zero
proc address_n {bit} {
    return [register_n "u_counters.command_addr\[$bit\]"]
}
set high_zero [add_cell address_high AND4x1_ASAP7_75t_L \
    [dict create A [address_n 11] B [address_n 10] C [address_n 9] D [address_n 8]]]
set low_zero [add_cell address_low AND5x1_ASAP7_75t_L \
    [dict create A [address_n 7] B [address_n 6] C [address_n 5] D [address_n 1] E [address_n 0]]]
set outer_zero [add_cell address_outer AND2x2_ASAP7_75t_L [dict create A $high_zero B $low_zero]]

# ERROR_CLEAR (0x010) written with bit 6 set, in the execute cycle
set write_executed [add_cell write_executed NOR2x1_ASAP7_75t_L \
    [dict create A [register_n u_counters.execute] B [register_n u_counters.command_write]]]
set bit6_at_clear [add_cell bit6_at_clear NOR2x1_ASAP7_75t_L \
    [dict create A [address_n 4] B [register_n "u_counters.command_wdata\[6\]"]]]
set clear [add_cell clear_saturated AND5x1_ASAP7_75t_L \
    [dict create A $outer_zero B [address_n 3] C [address_n 2] D $write_executed E $bit6_at_clear]]

# The register, on the core clock next to the error bits
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop [odb::dbInst_create $block $flop_master {u_counters.saturated$_DFF_P_}]
lappend eco_cells $flop
set saturated_n [odb::dbNet_create $block eco1_saturated_n]
lappend eco_nets $saturated_n
[$flop findITerm QN] connect $saturated_n

# Next state: reset_n & ((saturated & ~clear) | saturate)
set kept [add_cell saturated_kept NOR2x1_ASAP7_75t_L [dict create A $saturated_n B $clear]]
set next_n [add_cell saturated_next_n NOR2x1_ASAP7_75t_L [dict create A $kept B $saturate]]
set next [add_cell saturated_next NOR2x1_ASAP7_75t_L \
    [dict create A [register_n u_counters.reset_n] B $next_n]]
[$flop findITerm D] connect $next

# ======================================================================
# STATUS read
# ======================================================================

# The read data register takes the inverse of its bit 6 on pin A1 of
# its next-state gate, so the new term is ANDed in there as the inverse
# of (STATUS selected and saturated).
set status_high_n [add_cell status_high_n NAND2x1_ASAP7_75t_L [dict create A $outer_zero B [address_n 4]]]
set status_n [add_cell status_n OR3x1_ASAP7_75t_L \
    [dict create A $status_high_n B [address_n 3] C [address_n 2]]]

set read_register {u_counters.ack_rdata[6]$_DFFE_PP_}
set read_gate [[[pin_net $read_register D] getFirstOutput] getInst]
if {![string match OAI22* [[$read_gate getMaster] getName]]} {
    utl::error FLW 1108 "the next state of $read_register is not the expected OAI22"
}
set read_old_n [[$read_gate findITerm A1] getNet]
set read_new_n [add_cell status_read_n OA21x2_ASAP7_75t_L \
    [dict create A1 $status_n A2 $saturated_n B $read_old_n]]
move_pin [$read_gate getName] A1 $read_new_n

# ======================================================================
# ID version 2
# ======================================================================

# Version bits 9:8 go from 01 to 10. The data register of bit 8 takes
# (read data and its valid) or (ID read) from an AO21, whose ID term
# moves to bit 9.
set bit8_gate [[[pin_net {u_apb.apb_prdata[8]$_DFF_P_} D] getFirstOutput] getInst]
if {![string match AO21* [[$bit8_gate getMaster] getName]]} {
    utl::error FLW 1109 "the next state of apb_prdata[8] is not the expected AO21"
}
set data_valid [[$bit8_gate findITerm A1] getNet]
set data_bit8  [[$bit8_gate findITerm A2] getNet]
set id_read    [[$bit8_gate findITerm B] getNet]

set bit8_next [add_cell prdata8_next AND2x2_ASAP7_75t_L [dict create A $data_valid B $data_bit8]]
move_pin {u_apb.apb_prdata[8]$_DFF_P_} D $bit8_next
lappend eco_removed [$bit8_gate getName]
foreach iterm [$bit8_gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $eco_nets $net] < 0} {
        lappend eco_nets $net
    }
}
set old_bit8_next [[$bit8_gate findITerm Y] getNet]
odb::dbInst_destroy $bit8_gate
if {[llength [$old_bit8_next getITerms]] == 0} {
    set eco_nets [lsearch -all -inline -not -exact $eco_nets $old_bit8_next]
    odb::dbNet_destroy $old_bit8_next
}

set bit9_old [pin_net {u_apb.apb_prdata[9]$_DFF_P_} D]
set bit9_next [add_cell prdata9_next OR2x2_ASAP7_75t_L [dict create A $bit9_old B $id_read]]
move_pin {u_apb.apb_prdata[9]$_DFF_P_} D $bit9_next

