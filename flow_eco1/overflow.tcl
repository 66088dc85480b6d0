# ----------------------------------------------------------------------
# overflow.tcl  Global-route overflow kept in a saved database
# ----------------------------------------------------------------------

read_db $::env(OVERFLOW_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 1120 "$::env(OVERFLOW_ODB) has no gcell grid: it has not been globally routed"
}

# The grid keeps the capacity and usage of each gcell and layer as the
# last global routing left them, an incremental one included. Usage
# counts blocked tracks too, so usage above capacity is the overflow of
# the router's final congestion report.
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]

set report [open $::env(OVERFLOW_REPORT) w]
puts $report "database $::env(OVERFLOW_ODB), $columns x $rows gcells"
puts $report [format "%-6s %10s %10s %10s %8s %8s" layer capacity usage overflow gcells worst]

set total 0
set total_gcells 0
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set capacity 0
    set usage 0
    set overflow 0
    set gcells 0
    set worst 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set cell_capacity [$grid getCapacity $layer $column $row]
            set cell_usage [$grid getUsage $layer $column $row]
            set capacity [expr {$capacity + $cell_capacity}]
            set usage [expr {$usage + $cell_usage}]
            if {$cell_usage > $cell_capacity} {
                set overflow [expr {$overflow + $cell_usage - $cell_capacity}]
                set worst [expr {max($worst, $cell_usage - $cell_capacity)}]
                incr gcells
            }
        }
    }
    if {$capacity == 0} {
        continue
    }
    puts $report [format "%-6s %10.0f %10.0f %10.0f %8d %8.0f" [$layer getName] $capacity $usage $overflow $gcells $worst]
    set total [expr {$total + $overflow}]
    incr total_gcells $gcells
}
puts $report [format "%-6s %10s %10s %10.0f %8d" total "" "" $total $total_gcells]
close $report

utl::info FLW 1121 [format "global-route overflow %.0f tracks in %d gcells" $total $total_gcells]
