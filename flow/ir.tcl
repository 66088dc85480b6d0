# ----------------------------------------------------------------------
# ir.tcl  Static IR drop at the bump feed points
# ----------------------------------------------------------------------

read_db $::env(FLOW_ODB)

set lib_dir  $::env(FLOW_LIB_DIR)
set out_dir  $::env(FLOW_IR_DIR)
set supply   0.70
set sram_mw  1.5
file mkdir $out_dir

# Typical corner, as for the sign-off drop
foreach lib [glob $lib_dir/asap7sc7p5t_*_{L,SL,R}VT_TT_*.lib*] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl

source [file join [file dirname [info script]] layer_rc.tcl]

# ======================================================================
# Loads
# ======================================================================

set block [ord::get_db_block]
set srams 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_mw * 1e-3}]
        incr srams
    } elseif {![$inst isPlaced]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        incr unplaced
    }
}
utl::info FLW 960 "$srams SRAMs at $sram_mw mW, $unplaced unplaced cells left out"

# ======================================================================
# Analysis
# ======================================================================

# Sources are the bump feed points of flow/power_sources.tcl
set summary [open $out_dir/ir.txt w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv
    set worst 0.0
    set handle [open $out_dir/$net.voltage.csv]
    gets $handle
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    set line [format "%-4s worst drop %.2f mV, %.2f%% of %.2f V" $net \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
    puts $summary $line
    utl::info FLW 961 $line
}
close $summary
