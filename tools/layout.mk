# ----------------------------------------------------------------------
# layout.mk  Place and route tool command
# ----------------------------------------------------------------------

# laypnr takes OpenROAD's command line, Tcl and flow scripts
PNR_EXE ?= laypnr
