# ----------------------------------------------------------------------
# pse4.mk  Four-lane derivative pse4
# ----------------------------------------------------------------------

# The sources of pse4 are the 1.1 sources with the patches of pse4 on
# top, copied into the build folder of the release. Its layout runs the
# 1.0 rules in that folder.
# Each patch is made against the sources with the patches before it in
# its order applied.
#
# Each release of pse4 has its own patch order, build folder, design
# description, flow settings and sign-off configuration, and PSE4_RELEASE
# alone chooses among them: 2.2, the default, adds pse4-gates.patch (a
# clock gate for each SRAM) and pse4-power.patch (clock gates on the
# version manager's valid maps) to the patches of 2.1, and its flow
# settings hang the SRAM gates, not buffers, on the register tree. None of these can be
# set one by one, so that no build writes sources that another build
# reads. The copy of the sources is read-only and holds the checksum of
# each of its files, and every stage that reads it checks them first
# (scripts/sources_check.sh).
PSE4_RELEASE ?= 2.2

ifeq ($(PSE4_RELEASE),2.2)
PSE4_ORDER   = bank0 bench dispatch lanes decide ranges gates power
PSE4_DIR     = build/pse4
PSE4_DESIGN  = pse4/design.json
PSE4_CONFIG  = signoff/pse4.toml
PSE4_NAME    = pse4
PSE4_FLOW_CONFIG = pse4/config-2.2.mk
else ifeq ($(PSE4_RELEASE),2.1)
PSE4_ORDER   = bank0 bench dispatch lanes decide ranges
PSE4_DIR     = build/pse4-2.1
PSE4_DESIGN  = pse4/design-2.1.json
PSE4_CONFIG  = signoff/pse4-2.1.toml
PSE4_NAME    = pse4-2.1
PSE4_FLOW_CONFIG = pse4/config.mk
else ifeq ($(PSE4_RELEASE),2.0)
PSE4_ORDER   = bank0 bench dispatch lanes
PSE4_DIR     = build/pse4-2.0
PSE4_DESIGN  = pse4/design-2.0.json
PSE4_CONFIG  = signoff/pse4-2.0.toml
PSE4_NAME    = pse4-2.0
PSE4_FLOW_CONFIG = pse4/config.mk
else
$(error PSE4_RELEASE is 2.2, 2.1 or 2.0, not "$(PSE4_RELEASE)")
endif

# Releases from 2.2 on have gated SRAM clocks
PSE4_GATED = $(if $(filter 2.0 2.1,$(PSE4_RELEASE)),0,1)

$(foreach name,PSE4_ORDER PSE4_PATCH_ORDER PSE4_DIR PSE4_SRC PSE4_DESIGN PSE4_CONFIG PSE4_NAME PSE4_FLOW_CONFIG,\
    $(if $(filter command line environment override,$(origin $(name))),\
        $(error $(name) follows from PSE4_RELEASE and can't be given)))

PSE4_SRC     = $(PSE4_DIR)/src
PSE4_PATCHES = $(ECO1_PATCHES) $(addprefix pse4/pse4-,$(addsuffix .patch,$(PSE4_ORDER)))
PSE4_SDC_DIR = $(PSE4_DIR)/constraints
PSE4_SOURCES_CHECK = bash scripts/sources_check.sh $(PSE4_SRC) $(PSE4_PATCHES)

.PHONY: pse4-sources pse4-constraints pse4-synth

# ======================================================================
# Patched sources
# ======================================================================

pse4-sources:
	@scripts/stamped.sh $(PSE4_SRC).sha256 $(PSE4_SRC)/design.json \
	    "$(PSE4_PATCHES) $(PSE4_DESIGN) $$(git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f)" \
	    bash flow_eco1/sources.sh $(PSE4_SRC) $(PSE4_DESIGN) "$(ECO1_COPIED)" $(PSE4_PATCHES)

# The check must fail on a copy with one file changed, and on a copy that
# names other patches
PSE4_SOURCES_FAULT = $(PSE4_DIR)/sources-fault

.PHONY: pse4-sources-fault

pse4-sources-fault: pse4-sources
	if [ -e $(PSE4_SOURCES_FAULT) ]; then chmod -R u+w $(PSE4_SOURCES_FAULT); rm -rf $(PSE4_SOURCES_FAULT); fi
	cp -r $(PSE4_SRC) $(PSE4_SOURCES_FAULT)
	chmod -R u+w $(PSE4_SOURCES_FAULT)
	@if bash scripts/sources_check.sh $(PSE4_SOURCES_FAULT) $(filter-out %decide.patch,$(PSE4_PATCHES)) pse4/pse4-other.patch; then \
	    echo "pse4-sources-fault: a copy that names other patches passed"; exit 1; fi
	echo "// added line" >> $(PSE4_SOURCES_FAULT)/rtl/pse_dispatch.sv
	@if bash scripts/sources_check.sh $(PSE4_SOURCES_FAULT) $(PSE4_PATCHES); then \
	    echo "pse4-sources-fault: a changed file passed"; exit 1; fi
	@echo "pse4-sources-fault: both faults stopped the check"

# The gate before detailed routing must stop on a routing table whose
# last Total row has an edge over capacity, and on a log without one
PSE4_GATE_FAULT = $(PSE4_DIR)/drt-gate-fault

.PHONY: pse4-drt-gate-fault

pse4-drt-gate-fault:
	mkdir -p $(PSE4_GATE_FAULT)
	printf 'grt_again: last global routing done\nTotal          5549728       1535202           27.66%%             1 /  0 /  2\n' \
	    > $(PSE4_GATE_FAULT)/5_1_grt.log
	@if LOG_DIR=$(PSE4_GATE_FAULT) tclsh pse4/drt_gate.tcl; then \
	    echo "pse4-drt-gate-fault: a routing with two edges over capacity passed"; exit 1; fi
	printf 'grt_again: last global routing done\n' > $(PSE4_GATE_FAULT)/5_1_grt.log
	@if LOG_DIR=$(PSE4_GATE_FAULT) tclsh pse4/drt_gate.tcl; then \
	    echo "pse4-drt-gate-fault: a log without a routing table passed"; exit 1; fi
	@echo "pse4-drt-gate-fault: both faults stopped the gate"

# ======================================================================
# Constraints
# ======================================================================

# The 1.0 constraints with the pclk chain moved to the last of pse4's
# scan chains, whose count the patched top level gives
PSE4_CHAINS = $(shell sed -n 's/^ *parameter int SCAN_CHAINS *= *\([0-9]*\).*/\1/p' $(PSE4_SRC)/rtl/pse.sv)

pse4-constraints: pse4-sources
	@mkdir -p $(PSE4_SDC_DIR)
	@test -n "$(PSE4_CHAINS)" || { echo "pse4-constraints: no SCAN_CHAINS in $(PSE4_SRC)/rtl/pse.sv"; exit 1; }
	@for mode in func shift; do \
	    sed 's/^set pclk_chains {19}/set pclk_chains {$(shell expr $(PSE4_CHAINS) - 1)}/' constraints/$$mode.sdc \
	        > $(PSE4_SDC_DIR)/$$mode.sdc.new; \
	    test $$(diff constraints/$$mode.sdc $(PSE4_SDC_DIR)/$$mode.sdc.new | grep -c '^>') -eq 1 \
	        || { echo "pse4-constraints: constraints/$$mode.sdc has no pclk chain line"; exit 1; }; \
	    cmp -s $(PSE4_SDC_DIR)/$$mode.sdc.new $(PSE4_SDC_DIR)/$$mode.sdc \
	        && rm $(PSE4_SDC_DIR)/$$mode.sdc.new || mv $(PSE4_SDC_DIR)/$$mode.sdc.new $(PSE4_SDC_DIR)/$$mode.sdc; \
	done
	@echo "pse4-constraints: $(PSE4_CHAINS) chains, pclk chain $$(expr $(PSE4_CHAINS) - 1)"

# ======================================================================
# Synthesis
# ======================================================================

PSE4_SYNTH = $(PSE4_DIR)/synth/pse.synth.v

pse4-synth: pse4-constraints
	@$(PSE4_SOURCES_CHECK)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(PSE4_DESIGN) SYNTH_DIR=$(PSE4_DIR)/synth \
	    SYNTH_SDC=$(PSE4_SDC_DIR)/func.sdc

# ======================================================================
# Layout
# ======================================================================

# The 1.0 rules run in a sub-make pointed at pse4's netlist, constraints,
# settings and folders. The layout check reads its settings from one
# file, with the outline of pse4's own netlist ahead of the flow's.
PSE4_FLOW     = $(PSE4_DIR)/flow
PSE4_BASE     = $(PSE4_FLOW)/results/asap7/pse/base
PSE4_CORES    = 8
PSE4_SETTINGS = $(PSE4_FLOW)/settings.mk

PSE4_VIEWS    = $(PSE4_FLOW)/views

PSE4_VARS = FLOW_CONFIG=$(PSE4_FLOW_CONFIG) FLOW_DIR=$(PSE4_FLOW) WORK_HOME=$(abspath $(PSE4_FLOW)) FLOW_NETLIST=$(PSE4_SYNTH) \
            MODE_SDC_DIR=$(PSE4_SDC_DIR) FLOW_CORES=$(PSE4_CORES) POWER_SOURCES=pse4/power_sources.toml \
            DESIGN_JSON=$(PSE4_DESIGN) SYNTH_DIR=$(PSE4_DIR)/synth SYNTH_SDC=$(PSE4_SDC_DIR)/func.sdc \
            VIEWS_DIR=$(PSE4_VIEWS) VIEW_TARGET=pse4-views SCAN_DIR=$(PSE4_DIR)/scan
PSE4_MAKE = CHECK_CONFIG=$(PSE4_SETTINGS) $(MAKE) --no-print-directory $(PSE4_VARS)

.PHONY: pse4-floorplan pse4-place pse4-cts pse4-grt pse4-route pse4-final pse4-timing pse4-hold-report

pse4-floorplan: pse4-synth
	$(PSE4_MAKE) floorplan

pse4-place: pse4-floorplan
	$(PSE4_MAKE) place

pse4-cts: pse4-place
	$(PSE4_MAKE) cts

pse4-grt: pse4-place
	$(PSE4_MAKE) grt

pse4-route: pse4-place
	$(PSE4_MAKE) route

# ECO stage, fill, final report, GDS and the views that sign-off reads
pse4-final: pse4-place
	$(PSE4_MAKE) final

# One session for each mode and corner, side by side
pse4-timing: pse4-final
	$(PSE4_MAKE) -j $(TIMING_JOBS) timing-figures

pse4-hold-report: pse4-final
	$(PSE4_MAKE) hold-report

# ======================================================================
# SRAM clock gates
# ======================================================================

# Each macro's clock pin driven by a gate of its own (release 2.2 on),
# and a fault case with one pin hung past its gate
PSE4_GATE_CELL  = $(shell sed -n 's/^export SRAM_CLOCK_GATE *= *//p' pse4/config-2.2.mk)
PSE4_GATE_FAULT = $(PSE4_DIR)/sram-gates-fault

.PHONY: pse4-sram-gates pse4-sram-gates-run pse4-sram-gates-fault pse4-sram-gates-fault-run

pse4-sram-gates: pse4-final
	$(MAKE) --no-print-directory pse4-sram-gates-run

pse4-sram-gates-run:
	@test -n "$(PSE4_GATE_CELL)" || { echo "pse4-sram-gates: no SRAM_CLOCK_GATE in pse4/config-2.2.mk"; exit 1; }
	python3 scripts/sram_gate_check.py $(PSE4_FLOW)/pse.final.def $(PSE4_GATE_CELL)

pse4-sram-gates-fault: pse4-final
	$(MAKE) --no-print-directory pse4-sram-gates-fault-run

pse4-sram-gates-fault-run:
	mkdir -p $(PSE4_GATE_FAULT)
	python3 tests/faults/bypass_gate.py $(PSE4_FLOW)/pse.final.def $(PSE4_GATE_FAULT)/pse.def u_bank_4.u_sram.u_high
	@if python3 scripts/sram_gate_check.py $(PSE4_GATE_FAULT)/pse.def $(PSE4_GATE_CELL) > $(PSE4_GATE_FAULT)/check.log; then \
	    echo "pse4-sram-gates-fault: a bypassed clock pin passed"; exit 1; fi
	@grep "^FAULT" $(PSE4_GATE_FAULT)/check.log

# Slack into the chip enables and the gates' enables, and the clock
# arrival at both macros of each pair, at SS and at FF
PSE4_SRAM_TIMING = $(PSE4_FLOW)/sram_gates

sram_timing_run = TIMING_CORNER=$(1) SRAM_GATED=$(PSE4_GATED) SRAM_REPORT=$(PSE4_SRAM_TIMING)/$(1).txt \
	TIMING_LIBS="$(call timing_libs,$(call view_tag,$(1)))" TIMING_LEFS="$(TIMING_LEFS)" \
	TIMING_DEF=$(PSE4_FLOW)/pse.final.def TIMING_SPEF=$(PSE4_FLOW)/timing/pse.spef \
	TIMING_SDC=$(PSE4_SDC_DIR)/func.sdc \
	$(OPENROAD) -exit -no_init pse4/sram_gates.tcl > $(PSE4_SRAM_TIMING)/$(1).log 2>&1 \
	|| { tail -5 $(PSE4_SRAM_TIMING)/$(1).log; exit 1; }

.PHONY: pse4-sram-timing pse4-sram-timing-run

pse4-sram-timing: pse4-timing
	$(MAKE) --no-print-directory pse4-sram-timing-run

pse4-sram-timing-run:
	mkdir -p $(PSE4_SRAM_TIMING)
	$(call sram_timing_run,slow)
	$(call sram_timing_run,fast)
	@cat $(PSE4_SRAM_TIMING)/slow.txt $(PSE4_SRAM_TIMING)/fast.txt

# ======================================================================
# Hand-off views
# ======================================================================

# The 1.0 view rules on pse4's final database, one timing session for
# each corner and mode, side by side. The LEF, Liberty and SDC files are
# committed under views_pse4/.
PSE4_VIEWS_COMMITTED = views_pse4

.PHONY: pse4-views pse4-views-commit

pse4-views: pse4-final
	$(PSE4_MAKE) -j $(VIEW_JOBS) $(subst $(VIEWS_DIR),$(PSE4_VIEWS),$(VIEW_FILES))
	@ls -l $(subst $(VIEWS_DIR),$(PSE4_VIEWS),$(VIEW_FILES)) $(PSE4_VIEWS)/*.spef

pse4-views-commit: pse4-views
	mkdir -p $(PSE4_VIEWS_COMMITTED)
	cp $(addprefix $(PSE4_VIEWS)/,$(COMMITTED_VIEWS)) $(PSE4_VIEWS_COMMITTED)/
	@git status --short $(PSE4_VIEWS_COMMITTED)/

# ======================================================================
# Power grid
# ======================================================================

.PHONY: pse4-ir pse4-power-sources

# Floorplan drop at 1.5 mW for each SRAM
pse4-ir: pse4-floorplan
	$(PSE4_MAKE) ir

# Bump feed points on pse4's own M9 straps, committed for sign-off
pse4-power-sources: pse4-floorplan
	$(PSE4_MAKE) power-sources

# ======================================================================
# Pictures
# ======================================================================

.PHONY: pse4-pictures

# The routed layout, and the overflow of the last global routing, that
# of the repaired netlist, over the placement
PSE4_CONGESTION = $(PSE4_FLOW)/reports/asap7/pse/base/congestion_repaired.rpt

$(PSE4_FLOW)/pse.grt.def: $(PSE4_BASE)/5_1_grt.odb flow/write_def.tcl
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(PSE4_FLOW)/pse.grt.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(PSE4_FLOW)/write_def_grt.log 2>&1

pse4-pictures: pse4-final
	$(PSE4_MAKE) final-picture
	$(MAKE) --no-print-directory $(PSE4_FLOW)/pse.grt.def
	@test -s $(PSE4_CONGESTION) || { echo "pse4-pictures: no overflow markers in $(PSE4_CONGESTION)"; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PSE4_FLOW)/pse.grt.def FLOW_CONGESTION=$(PSE4_CONGESTION) \
	FLOW_PNG=$(PSE4_FLOW)/pse.congestion.png FLOW_PNG_WIDTH=$(PICTURE_WIDTH) \
		$(OPENROAD) -no_init -gui -exit flow/congestion_picture.tcl > $(PSE4_FLOW)/congestion_picture.log 2>&1
	convert $(PSE4_FLOW)/pse.congestion.png -resize 600x -colors 32 $(PSE4_FLOW)/pse.congestion.small.png
	@echo "pse4-pictures: $(PSE4_FLOW)/pse.final.png, $(PSE4_FLOW)/pse.congestion.png"

# ======================================================================
# Checks and sign-off
# ======================================================================

.PHONY: pse4-check-layout pse4-checks pse4-checks-run pse4-reset-states pse4-signoff pse4-signoff-run

$(PSE4_SETTINGS): $(PSE4_FLOW)/outline.mk pse4/config.mk $(filter-out pse4/config.mk,$(PSE4_FLOW_CONFIG)) flow/config.mk
	cat $^ > $@

# Floorplan and scan targets on the placed layout
pse4-check-layout: pse4-place $(PSE4_SETTINGS)
	$(PSE4_MAKE) check-layout

# No control output unknown after a reset, on pse4's sources
# From 2.2 the SRAM gates are a cell that the locked bench script does not
# model, so the run takes the project's own runner with every gate model
PSE4_RESET_FAULT = $(PSE4_DIR)/reset-fault

.PHONY: pse4-reset-states-fault

pse4-reset-states: pse4-sources
	@$(PSE4_SOURCES_CHECK)
ifeq ($(PSE4_GATED),1)
	bash tests/reset/run.sh $(PSE4_SRC) $(abspath $(PSE4_DIR))/reset
else
	bash $(PSE4_SRC)/tb/run.sh four-state resets
endif

# The runner must fail on a copy whose decision valid keeps no reset value
pse4-reset-states-fault: pse4-sources
	@$(PSE4_SOURCES_CHECK)
	if [ -e $(PSE4_RESET_FAULT) ]; then chmod -R u+w $(PSE4_RESET_FAULT); rm -rf $(PSE4_RESET_FAULT); fi
	mkdir -p $(PSE4_RESET_FAULT)/src
	cp -r $(PSE4_SRC)/rtl $(PSE4_SRC)/model $(PSE4_SRC)/tb $(PSE4_SRC)/design.json $(PSE4_RESET_FAULT)/src/
	ln -s $(abspath tools) $(PSE4_RESET_FAULT)/src/tools
	chmod -R u+w $(PSE4_RESET_FAULT)/src
	sed '/if (!reset_n) begin/{n;/^ *dec_valid <= 1.b0;$$/d}' $(PSE4_SRC)/rtl/pse_cost.sv > $(PSE4_RESET_FAULT)/src/rtl/pse_cost.sv
	@if cmp -s $(PSE4_SRC)/rtl/pse_cost.sv $(PSE4_RESET_FAULT)/src/rtl/pse_cost.sv; then \
	    echo "pse4-reset-states-fault: the reset of dec_valid was not found"; exit 1; fi
	@if bash tests/reset/run.sh $(PSE4_RESET_FAULT)/src $(abspath $(PSE4_RESET_FAULT))/run; then \
	    echo "pse4-reset-states-fault: a design without the reset of dec_valid passed"; exit 1; fi
	@echo "pse4-reset-states-fault: the reset run failed as it must"

# Layout targets, clocks, scan chains and the withdrawn views on pse4's
# final layout, each run even when another fails, and from release 2.2
# the SRAM clock gates and the timing of their enables
pse4-checks: pse4-final $(PSE4_SETTINGS)
	$(MAKE) --no-print-directory pse4-checks-run

# The same on the build as it stands
pse4-checks-run: $(PSE4_SETTINGS)
	@status=0; \
	$(PSE4_MAKE) -k check-final-layout check-clock check-clock-fault check-scan check-scan-fault \
	    check-withdrawn || status=1; \
	$(MAKE) --no-print-directory pse4-reset-states || status=1; \
	$(if $(filter 1,$(PSE4_GATED)),$(MAKE) --no-print-directory -k pse4-sram-gates-run pse4-sram-gates-fault-run pse4-reset-states-fault \
	    pse4-sram-timing-run || status=1;) \
	exit $$status

# The whole sign-off of pse4, then the project's checks. The views are
# built first because the run compares them with the committed ones.
PSE4_SIGNOFF_JOBS  = 4
SIGNOFF_BUILD_PSE4 = pse4-synth pse4-views pse4-power-sources pse4-timing

pse4-signoff: $(SIGNOFF_BUILD_PSE4)
	$(MAKE) --no-print-directory pse4-signoff-run

pse4-signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(PSE4_SOURCES_CHECK) || exit 1; \
	signoff run $(PSE4_CONFIG) -j $(PSE4_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(PSE4_NAME) $(SIGNOFF_FLAGS) || status=1; \
	$(PSE4_SOURCES_CHECK) || { echo "pse4-signoff-run: the sources changed during the sign-off run"; status=1; }; \
	$(MAKE) --no-print-directory -j 1 pse4-checks-run || status=1; \
	exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

.PHONY: pse4-equivalence pse4-early pse4-cts-gates

# The placed netlist, with its chains stitched, against pse4's RTL
pse4-equivalence: pse4-place
	$(MAKE) --no-print-directory equivalence DESIGN_JSON=$(PSE4_DESIGN) SYNTH_DIR=$(PSE4_DIR)/synth \
	    SYNTH_SDC=$(PSE4_SDC_DIR)/func.sdc PLACE_NETLIST=$(PSE4_FLOW)/pse.placed.v EQUIV_DIR=$(PSE4_DIR)/equivalence

# The exceptions on scan_in* and scan_out* match paths only once the
# chains are stitched, which global placement does, so the early run
# takes the placed DEF and not the synthesized netlist
pse4-early: pse4-place
	signoff run $(PSE4_CONFIG) -j $(THREADS) --early $(PSE4_FLOW)/pse.placed.def --out $(SIGNOFF_OUT)/$(PSE4_NAME)-early

# The clock stage, whose hook stops when an SRAM gate is not hung on the
# register tree, and from 2.2 the gate check on its DEF
$(PSE4_FLOW)/pse.cts.def: $(PSE4_BASE)/4_cts.odb flow/write_def.tcl
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(PSE4_FLOW)/pse.cts.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(PSE4_FLOW)/write_def_cts.log 2>&1

pse4-cts-gates: pse4-cts
ifeq ($(PSE4_GATED),1)
	$(MAKE) --no-print-directory $(PSE4_FLOW)/pse.cts.def
	@test -n "$(PSE4_GATE_CELL)" || { echo "pse4-cts-gates: no SRAM_CLOCK_GATE in pse4/config-2.2.mk"; exit 1; }
	python3 scripts/sram_gate_check.py $(PSE4_FLOW)/pse.cts.def $(PSE4_GATE_CELL)
	@hung=$$(grep -c 'FLW-0975' $(PSE4_FLOW)/logs/asap7/pse/base/4_1_cts.log); \
	test "$$hung" -eq 18 || { echo "pse4-cts-gates: $$hung of 18 SRAM gates hung on the register tree"; exit 1; }; \
	echo "pse4-cts-gates: 18 of 18 SRAM gates hung on the register tree"
endif

# ======================================================================
# Releases of pse4
# ======================================================================

.PHONY: pse4-handoff pse4-gds-twice pse4-gds-twice-fault

# The 1.0 hand-off rule on pse4's final database, views and sign-off run
PSE4_HANDOFF_DIR = build/handoff-$(PSE4_RELEASE)

pse4-handoff:
	$(PSE4_MAKE) HANDOFF_DIR=$(PSE4_HANDOFF_DIR) HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/$(PSE4_NAME) handoff

# Two merges of the final database, on the build as it stands
pse4-gds-twice:
	$(PSE4_MAKE) gds-twice

pse4-gds-twice-fault:
	$(PSE4_MAKE) gds-twice-fault
