# ----------------------------------------------------------------------
# paths.tcl  Slack at the endpoints of the release 1.1 change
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
# Endpoints
# ======================================================================

set endpoints {
    {u_counters.saturated$_DFF_P_/D}
    {u_counters.ack_rdata[6]$_DFFE_PP_/D}
    {u_apb.apb_prdata[8]$_DFF_P_/D}
    {u_apb.apb_prdata[9]$_DFF_P_/D}
    {u_counters.saturated$_DFF_P_/SI}
    {u_counters.decisions_count[20]$_DFFE_PP_/SI}
}

# Path slack comes in the units of the constraints (ps)
proc slack_ps {pin delay} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if {[llength $paths] == 0} {
        return "unconstrained"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set report [open $::env(TIMING_OUT) w]
puts $report [format "%-44s %10s %10s" endpoint setup_ps hold_ps]
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        puts $report [format "%-44s %10s %10s" $name absent absent]
        continue
    }
    puts $report [format "%-44s %10s %10s" $name [slack_ps $pin max] [slack_ps $pin min]]
}
close $report
