# ----------------------------------------------------------------------
# config.mk  Layout flow settings of pse4
# ----------------------------------------------------------------------

# The 1.0 settings, with the build folder, netlist and constraints of
# pse4. The outline follows from its own netlist (flow/outline.tcl).
PSE4_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The build folder, netlist and constraints follow the release that
# pse4/pse4.mk builds (PSE4_RELEASE), which gives all three.
ifeq ($(and $(WORK_HOME),$(SYNTH_NETLIST_FILES),$(SDC_FILE)),)
$(error pse4/config.mk: WORK_HOME, SYNTH_NETLIST_FILES and SDC_FILE come from make in pse4/pse4.mk)
endif
export WORK_HOME SYNTH_NETLIST_FILES SDC_FILE

include $(PSE4_ROOT)/flow/config.mk

# The outline fixed at the RTL freeze of pse4, whatever the netlist's area
export PSE_OUTLINE_FIXED = $(PSE4_ROOT)/pse4/outline.mk

# Global routing once more after the repairs, then the 1.0 report
export POST_GLOBAL_ROUTE_TCL = $(PSE4_ROOT)/pse4/grt_again.tcl

# No detailed routing after a global routing with an edge over capacity
export PRE_DETAIL_ROUTE_TCL = $(PSE4_ROOT)/pse4/drt_gate.tcl

# ======================================================================
# Stage dependencies
# ======================================================================

# A change here redoes the flow from the outline
$(PSE_RESULTS)/1_synth.odb: $(PSE4_ROOT)/pse4/config.mk $(PSE4_ROOT)/pse4/outline.mk
$(PSE_RESULTS)/5_1_grt.odb: $(PSE4_ROOT)/pse4/grt_again.tcl
$(PSE_RESULTS)/5_2_route.odb: $(PSE4_ROOT)/pse4/drt_gate.tcl
