# ----------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# ----------------------------------------------------------------------

set kit build/kit/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# Cells, macros, pins and blockages, without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The whole die is named, since an image of the default view fails offscreen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -width $::env(FLOW_PNG_WIDTH) \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    [file normalize $::env(FLOW_PNG)]
