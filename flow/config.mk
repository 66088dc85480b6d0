# ----------------------------------------------------------------------
# config.mk  Layout flow settings of pse
# ----------------------------------------------------------------------

PSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PSE_FLOW := $(PSE_ROOT)/flow

# ======================================================================
# Design
# ======================================================================

export DESIGN_NAME         = pse
export DESIGN_NICKNAME     = pse
export PLATFORM            = asap7
export WORK_HOME          ?= $(PSE_ROOT)/build/flow
export PLATFORM_DIR       ?= $(PSE_ROOT)/build/kit/asap7

export SYNTH_NETLIST_FILES ?= $(PSE_ROOT)/build/synth/pse.synth.v
export SDC_FILE           ?= $(PSE_ROOT)/constraints/func.sdc

# The flow unsets SDC_FILE in its later stages, whose hooks read the
# constraints again under this name
export PSE_SDC_FILE         = $(SDC_FILE)

export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ======================================================================
# Libraries and corners
# ======================================================================

# LVT first: it gives the flops and the clock buffers. RVT is read only
# for the port driving cell of the constraints and is never placed.
export ASAP7_USE_VT        = LVT SLVT RVT
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ======================================================================
# Floorplan
# ======================================================================

# Die and core from the synthesized area at 53% (flow/outline.tcl).
# At RTL freeze the two boxes are written here and the include goes.
export POST_SYNTH_TCL      = $(PSE_FLOW)/outline.tcl
-include $(WORK_HOME)/outline.mk

export PRE_FLOORPLAN_TCL   = $(PSE_FLOW)/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(PSE_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL  = $(PSE_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PSE_FLOW)/pins.tcl
export TAPCELL_TCL         = $(PSE_FLOW)/taps.tcl
export PDN_TCL             = $(PSE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(PSE_FLOW)/pdn_check.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54

# Signals stay on M1 to M7; M8 and M9 carry the grid alone. Clock wires
# run on M5 to M7, as the tree's wire estimate assumes.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY       ?= 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PSE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PSE_FLOW)/place_report.tcl

# The asynchronous resets are bounded by a maximum delay, not by an input
# delay, and the placement checks accept them so
export ASYNC_INPUTS           = rst_n presetn

# ======================================================================
# Clock tree
# ======================================================================

# LVT buffers, skew bounded so that the tree does not trade it for slack.
# The port budgets follow the built tree, so repair runs in the hook
# after the constraints are read again.
export PRE_CTS_TCL            = $(PSE_FLOW)/cts_prepare.tcl
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                                -root_buf BUFx16f_ASAP7_75t_L -max_skew 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PSE_FLOW)/cts_finish.tcl

# Each SRAM is clocked by a buffer of its own, fed one level above the
# leaf drivers of the registers (specification, section on clocking)
export SRAM_CLOCK_TAP_LEVELS  = 2
export SRAM_CLOCK_BUFFER      = BUFx4_ASAP7_75t_L

# Hold is repaired at both corners. Before routing it is only met: a
# margin of 0 or more also pads the ends that meet it narrowly, which
# took over 700 cells at 5 ps. The margin is given after routing, on
# extracted parasitics, by the ECO stage.
export HOLD_SLACK_MARGIN      = -0.01
export HOLD_BUFFER_CELLS      = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                                HB4xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 0

# ======================================================================
# Routing
# ======================================================================

export FASTROUTE_TCL          = $(PSE_FLOW)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PSE_FLOW)/route_report.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ======================================================================
# ECO
# ======================================================================

# Hold margin on the extracted routed block. The layout's timer reads
# hold within 1.5 ps of sign-off's or below it (runs/route-004.rst).
export ECO_HOLD_MARGIN        = 3

# ======================================================================
# Final report
# ======================================================================

export PRE_FINAL_REPORT_TCL   = $(PSE_FLOW)/layer_rc.tcl

# Scan chains of the pclk domain, as the constraints assign them
export SCAN_PCLK_CHAINS ?= $(shell sed -n 's/^set pclk_chains *{\(.*\)}.*/\1/p' $(SDC_FILE))
export SCAN_MAX_CHAIN   = 560

# Synchronizer flops, which never end a chain
export SCAN_SYNC_REGEX  = (^|[./])[^./]*sync[^./]*[./]

# ======================================================================
# Stage dependencies of the hooks
# ======================================================================

PSE_RESULTS = $(WORK_HOME)/results/asap7/pse/base
$(PSE_RESULTS)/1_synth.odb: $(PSE_FLOW)/outline.tcl $(PSE_FLOW)/config.mk
$(PSE_RESULTS)/2_1_floorplan.odb: $(PSE_FLOW)/scan_swap.tcl $(PSE_FLOW)/dont_use.tcl $(PSE_FLOW)/route_layers.tcl
$(PSE_RESULTS)/2_2_floorplan_macro.odb: $(PSE_FLOW)/pins.tcl $(PSE_FLOW)/macros.tcl
$(PSE_RESULTS)/2_4_floorplan_pdn.odb: $(PSE_FLOW)/pdn.tcl $(PSE_FLOW)/pdn_check.tcl
$(PSE_RESULTS)/3_3_place_gp.odb: $(PSE_FLOW)/scan_stitch.tcl $(PSE_FLOW)/timing_report.tcl
$(PSE_RESULTS)/3_5_place_dp.odb: $(PSE_FLOW)/place_report.tcl $(PSE_FLOW)/timing_report.tcl \
                                 $(PSE_FLOW)/place_checks.tcl
$(PSE_RESULTS)/4_1_cts.odb: $(PSE_FLOW)/cts_prepare.tcl $(PSE_FLOW)/cts_finish.tcl $(PSE_FLOW)/timing_report.tcl
$(PSE_RESULTS)/5_1_grt.odb: $(PSE_FLOW)/route_report.tcl
