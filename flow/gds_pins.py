# ----------------------------------------------------------------------
# gds_pins.py  Pin shapes of the top cell onto drawn metal
# ----------------------------------------------------------------------

# The flow draws block pins on the pin purpose (251) alone, so a wire
# that stops at a pin's edge leaves the pin unconnected in drawn metal.
# Each pin shape of M1 to M9 is copied to the drawing purpose (0).
# The file is written without time stamps, so that one database always
# gives the same GDS.
import klayout.db as db

METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN = 251
DRAWING = 0

layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()

copied = 0
for metal in METALS:
    pin_layer = layout.find_layer(metal, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, DRAWING)
    region = db.Region(top.shapes(pin_layer))
    top.shapes(drawing_layer).insert(region)
    copied += region.count()

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print(f"gds_pins: {copied} pin shapes copied to drawn metal in {out_gds}")
