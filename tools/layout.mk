# ----------------------------------------------------------------------
# layout.mk  Place and route tool command
# ----------------------------------------------------------------------

# laypnr takes OpenROAD's command line, Tcl and flow scripts
LAYPNR  ?= laypnr
PNR_EXE  = $(LAYPNR)
