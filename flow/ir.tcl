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

# Each SRAM draws sram_mw. With a power file of the sign-off run, every
# other instance draws its power from there, and with FLOW_SRAM_ADDED the
# SRAMs draw their own figure from there plus sram_mw, as in sign-off.
set powers [dict create]
if {[info exists ::env(FLOW_POWER_TSV)]} {
    set handle [open $::env(FLOW_POWER_TSV)]
    set header [split [gets $handle] \t]
    set name_column  [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
        utl::error FLW 962 "no instance or total_w column in $::env(FLOW_POWER_TSV)"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
    }
    close $handle
}
set sram_added [expr {[info exists ::env(FLOW_SRAM_ADDED)] && $::env(FLOW_SRAM_ADDED)}]

set block [ord::get_db_block]
set srams 0
set unplaced 0
set from_file 0
set missing 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        set power [expr {$sram_mw * 1e-3}]
        if {$sram_added} {
            if {![dict exists $powers $name]} {
                utl::error FLW 963 "no power for SRAM $name"
            }
            set power [expr {$power + [dict get $powers $name]}]
        }
        incr srams
    } elseif {![$inst isPlaced]} {
        set power 0.0
        incr unplaced
    } elseif {[dict size $powers] == 0} {
        continue
    } elseif {[dict exists $powers $name]} {
        set power [dict get $powers $name]
        incr from_file
    } else {
        set power 0.0
        incr missing
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
utl::info FLW 960 "$srams SRAMs at $sram_mw mW[expr {$sram_added ? { added to their own power} : {}}], $unplaced unplaced cells left out"
if {[dict size $powers]} {
    utl::info FLW 964 [format "%d cells from the power file, %d not in it, %.2f mW in all" $from_file $missing [expr {$total * 1e3}]]
}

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
