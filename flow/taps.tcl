# ----------------------------------------------------------------------
# taps.tcl  Row cuts and tap cells
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set keepout [expr {round(25.0 * $dbu)}]
set keepout_lx [expr {[$die xMax] - $keepout}]
set keepout_ly [expr {[$die yMax] - $keepout}]

# ======================================================================
# Keep-out
# ======================================================================

# Rows under the monitor keep-out end at its west edge. tapcell cuts rows
# only at macros, so without this a tap could land in the keep-out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ly || [$box xMax] <= $keepout_lx} {
        continue
    }
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set spacing [$row getSpacing]
    set count   [expr {($keepout_lx - $origin_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $spacing
    }
}

# ======================================================================
# Taps
# ======================================================================

# Row pieces under 14 um beside a macro get no tap, so they are dropped
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14
