# ----------------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        utl::error FLW 920 "no master $name for the scan swap"
    }
    return $master
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 921 "no net scan_en"
}

# ======================================================================
# Swap
# ======================================================================

# Only QN exists on the scan flops, so a flop with Q gets an inverter.
# Flops with an asynchronous reset (the reset synchronizers) have no
# scan twin and stay as they are.
set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_(.+)$} $master_name -> edge inverted_out drive flavour]} {
        if {[regexp {^DFF} $master_name]} {
            incr kept
        }
        continue
    }
    set scan_master [find_master SDF${edge}x${drive}_ASAP7_75t_${flavour}]

    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm [expr {$inverted_out eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $scan_enable
    if {$inverted_out eq "N"} {
        set scan_out $output
    } else {
        set scan_out [odb::dbNet_create $block ${name}_qn]
        set inverter [odb::dbInst_create $block [find_master INVx2_ASAP7_75t_${flavour}] ${name}_q_inv]
        [$inverter findITerm A] connect $scan_out
        [$inverter findITerm Y] connect $output
        incr inverted
    }
    [$scan findITerm QN] connect $scan_out

    # Own output into SI until the chains are stitched
    [$scan findITerm SI] connect $scan_out
    incr swapped
}

utl::info FLW 922 "scan swap: $swapped flops swapped, $inverted with an output inverter, $kept kept"
