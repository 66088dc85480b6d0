# ----------------------------------------------------------------------
# sram_paths.tcl  Worst paths into and out of the SRAMs
# ----------------------------------------------------------------------

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# ======================================================================
# Pins of the macros
# ======================================================================

set inputs  {}
set outputs {}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    foreach pin [get_pins -of_objects $inst] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    puts "sram_paths: no fakeram_256x64 pins in $::env(TIMING_DEF)"
    exit 1
}

# ======================================================================
# Slack by direction
# ======================================================================

set delay $::env(SRAM_PATH_DELAY)
set report [open $::env(SRAM_REPORT) w]
puts $report "corner $::env(TIMING_CORNER), $delay, [llength $inputs] input and [llength $outputs] output pins"
foreach {what pins option} [list write $inputs -to read $outputs -from] {
    set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 1]
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "%-6s %8.1f ps  %s -> %s" $what $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
