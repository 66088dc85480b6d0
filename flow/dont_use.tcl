# ----------------------------------------------------------------------
# dont_use.tcl  Unusable cells for the floorplan's repair
# ----------------------------------------------------------------------

# The floorplan stage resizes and swaps flavours before it reads the
# list that the later stages set, so RVT cells would enter here.
set_dont_use $::env(DONT_USE_CELLS)
