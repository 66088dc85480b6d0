# ----------------------------------------------------------------------
# congestion_picture.tcl  Global-route overflow over the layout
# ----------------------------------------------------------------------

set kit build/kit/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# Overflowing gcell edges are shown as markers over cells and macros
set block [ord::get_db_block]
gui::set_display_controls "Nets/*" visible false
set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(FLOW_CONGESTION)]
gui::select_marker_category $markers

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width $::env(FLOW_PNG_WIDTH) \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    [file normalize $::env(FLOW_PNG)]
