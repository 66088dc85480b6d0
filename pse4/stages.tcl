# ----------------------------------------------------------------------
# stages.tcl  Worst path of each lane stage at SS
# ----------------------------------------------------------------------

foreach lib $::env(STAGES_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGES_ODB)
read_sdc $::env(STAGES_SDC)
source $::env(STAGES_RC)
estimate_parasitics -placement

set source $::env(STAGES_ODB)
set block  [ord::get_db_block]

# ======================================================================
# Registers by stage
# ======================================================================

# Lane registers by the edge that loads them (E0 input, E1 request,
# E3 read, E4 forward and write request)
set groups [dict create]
set lanes  [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.([a-z0-9_]+)} $name -> lane register]} {
        continue
    }
    switch -regexp -- $register {
        {^(in_valid|in_part|in_row|in_latency|held_(last|nsymbols|symbol|first|coef_rate|distortion))$} {
            dict lappend groups input $cell
        }
        {^rq_(op|bank|valid|wait)$} {
            dict lappend groups request $cell
        }
        {^(rr_data|rr_shift|held_step)$} {
            dict lappend groups read $cell
        }
        {^(rr_op|rr_valid)$} {
            dict lappend groups read_control $cell
        }
        {^forward_data$} {
            dict lappend groups forward $cell
        }
        {^wr_[a-z_]+$} {
            dict lappend groups write_request $cell
        }
    }
    dict set lanes $lane 1
}

# SRAMs by the bank index in their path
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {bank[_\[]*([0-9]+)} $name -> index]} {
        utl::error FLW 1521 "macro $name has no bank index in its path"
    }
    dict lappend banks $index [get_cells $name]
}
set srams {}
for {set index 0} {$index < 9} {incr index} {
    if {![dict exists $banks $index] || [llength [dict get $banks $index]] != 2} {
        utl::error FLW 1522 "bank $index has no pair of macros in $source"
    }
    lappend srams {*}[dict get $banks $index]
}

foreach group {input request read read_control forward write_request} {
    if {![dict exists $groups $group]} {
        utl::error FLW 1523 "no lane $group registers in $source"
    }
}

proc cells {args} {
    set found {}
    foreach group $args {
        lappend found {*}[dict get $::groups $group]
    }
    return $found
}

# ======================================================================
# Stages
# ======================================================================

# Budgets of logic and wire at SS: 1,111 ps less 33 ps of uncertainty,
# 5% OCV, the launch's clock to output and the capture's setup. The
# SRAM launches at 240 ps (derated typical view) and captures with a
# 55 ps setup.
set stages {
    L "input register to request register"    {input}                      {request}               940
    Q "request register to SRAM inputs"        {request}                    {sram}                  910
    R "SRAM outputs to read register"          {sram}                       {read}                  760
    A "read and forward registers to forward"  {read read_control forward}  {forward write_request} 940
    W "write request and data to SRAM inputs"  {write_request forward}      {sram}                  910
}

proc members {groups} {
    if {$groups eq "sram"} {
        return $::srams
    }
    return [cells {*}$groups]
}

# Captures are data pins alone, so that the scan hops of the chains
# stay out of the stages
proc captures {groups} {
    set pattern [expr {$groups eq "sram" ? {^(addr_in|wd_in|we_in|ce_in)} : {^D$}}]
    set pins {}
    foreach pin [get_pins -of_objects [members $groups]] {
        if {[regexp $pattern [get_property $pin name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set report [open $::env(STAGES_REPORT) w]
puts $report "database  $source"
puts $report "lanes     [dict size $lanes], SRAMs [llength $srams]"
puts $report "timing    SS, ideal clocks, placement parasitics, $::env(STAGES_SDC)"
puts $report ""

set group_names [dict create \
    input         "in_valid in_part in_row in_latency held_* but held_step" \
    request       "rq_op rq_bank rq_valid rq_wait" \
    read          "rr_data rr_shift held_step" \
    read_control  "rr_op rr_valid" \
    forward       "forward_data" \
    write_request "wr_*" \
    sram          "macros of u_bank_0 to u_bank_8"]
puts $report "Registers of every g_lane\[*\].u_lane by group"
dict for {group names} $group_names {
    set count [expr {$group eq "sram" ? [llength $srams] : [llength [cells $group]]}]
    puts $report [format "  %-14s %6d  %s" $group $count $names]
}
puts $report ""
puts $report "Paths of a stage run from the clock pins of its launch groups to the D pins"
puts $report "or SRAM inputs (addr_in, wd_in, we_in, ce_in) of its capture groups, worst"
puts $report "path per endpoint"
foreach {stage title launch capture budget} $stages {
    puts $report [format "  %-2s %-40s %s -> %s" $stage $title $launch $capture]
}
puts $report ""
puts $report [format "%-5s %9s %9s %9s %8s %9s %9s %9s  %-44s %s" stage endpoints failing "slack ps" \
    "arrival" "logic ps" "budget" "margin" start end]

set figures [open $::env(STAGES_FIGURES) w]
set failed {}
foreach {stage title launch capture budget} $stages {
    set paths [find_timing_paths -from [members $launch] -to [captures $capture] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        lappend failed $stage
        puts $report [format "%-5s no constrained paths" $stage]
        continue
    }

    # Logic and wire run from the launch's output pin to the capture pin
    set worst ""
    set negative 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr negative
        }
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
    }
    set points [get_property $worst points]
    set arrival [get_property $worst arrival]
    set logic [expr {$arrival - [get_property [lindex $points 1] arrival]}]
    set slack [get_property $worst slack]
    puts $report [format "%-5s %9d %9d %9.1f %8.1f %9.1f %9d %9.1f  %-44s %s" $stage [llength $paths] $negative \
        $slack $arrival $logic $budget [expr {$budget - $logic}] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts $figures [format "%s_slack_ps %.1f" $stage $slack]
    puts $figures [format "%s_arrival_ps %.1f" $stage $arrival]
    puts $figures [format "%s_logic_ps %.1f" $stage $logic]
    puts $figures [format "%s_endpoints %d" $stage [llength $paths]]
}
close $figures

foreach {stage title launch capture budget} $stages {
    if {[lsearch $failed $stage] >= 0} {
        continue
    }
    puts $report "\nStage $stage, worst path"
    close $report
    report_checks -from [members $launch] -to [captures $capture] -path_delay max \
        -fields {fanout capacitance slew} >> $::env(STAGES_REPORT)
    set report [open $::env(STAGES_REPORT) a]
}
close $report

if {[llength $failed] > 0} {
    utl::error FLW 1524 "no constrained paths for stage [join $failed {, }] in $source"
}
utl::info FLW 1525 "stages timed: [join [lmap {stage - - - -} $stages {set stage}] {, }]"
