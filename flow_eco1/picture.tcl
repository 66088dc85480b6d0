# ----------------------------------------------------------------------
# picture.tcl  Layout picture of the 1.1 change, new cells highlighted
# ----------------------------------------------------------------------

set kit build/kit/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x64.lef
read_def $::env(FLOW_DEF)

# Cells only, without wires, so that the highlight shows
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# The new cells and the flop, over the quadrant of the cost unit and the
# core registers
select -type Inst -name eco1_* -highlight 0
select -type Inst -name {u_counters.saturated$_DFF_P_} -highlight 1
save_image -width $::env(FLOW_PNG_WIDTH) -area $::env(FLOW_PNG_AREA) [file normalize $::env(FLOW_PNG)]
