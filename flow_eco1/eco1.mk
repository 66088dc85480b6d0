# ----------------------------------------------------------------------
# eco1.mk  Release 1.1 functional ECO on the routed 1.0 block
# ----------------------------------------------------------------------

# The patched sources are a copy under build/eco1/src. The layout change
# starts from the final 1.0 database and runs as flow variants of its own:
# eco1_change for the netlist change and its routing, eco1 for the repair
# on extracted parasitics, fill, final report and GDS.
# Paths are spelt out, because the checks below run in a sub-make that
# points FLOW_DIR at the change's folder.
ECO1_DIR       = build/eco1
ECO1_SRC       = $(ECO1_DIR)/src
ECO1_DESIGN    = flow_eco1/design.json
ECO1_PATCHES   = $(sort $(wildcard eco/eco1-*.patch))
ECO1_WORK      = build/flow/results/asap7/pse
ECO1_START     = $(ECO1_WORK)/eco/6_final.odb
ECO1_START_DEF = build/flow/pse.final.def
ECO1_CHANGE    = $(ECO1_WORK)/eco1_change
ECO1_RESULTS   = $(ECO1_WORK)/eco1
ECO1_LOGS      = build/flow/logs/asap7/pse/eco1
ECO1_ODB       = $(ECO1_RESULTS)/6_final.odb

.PHONY: eco1-sources eco1-synth eco1-place eco1-route eco1-repair eco1 eco1-diff

# ======================================================================
# Patched sources
# ======================================================================

ECO1_COPIED = rtl tb model tests/unit

eco1-sources:
	@scripts/stamped.sh $(ECO1_SRC).sha256 $(ECO1_SRC)/design.json \
	    "$(ECO1_PATCHES) $(ECO1_DESIGN) $$(git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f)" \
	    bash flow_eco1/sources.sh $(ECO1_SRC) $(ECO1_DESIGN) "$(ECO1_COPIED)" $(ECO1_PATCHES)

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================

ECO1_SYNTH = $(ECO1_DIR)/synth/pse.synth.v

eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_DIR)/synth

# ======================================================================
# Layout change
# ======================================================================

ECO1_FLOW = $(FLOW_MAKE) FLOW_VARIANT=eco1_change

# Netlist change, placement of the new cells and their global routing
$(ECO1_CHANGE)/2_grt.odb: $(ECO1_START) flow_eco1/patch.tcl flow_eco1/place.tcl flow/config.mk
	mkdir -p $(ECO1_CHANGE) $(ECO1_DIR)
	rm -f $(ECO1_CHANGE)/3_* $(ECO1_CHANGE)/5_*
	ECO1_START=$(abspath $(ECO1_START)) ECO1_REPORT=$(abspath $(ECO1_DIR)/place.txt) \
	ECO1_CHAINS_IN=$(abspath build/flow/reports/asap7/pse/base/scan_chains.txt) \
	ECO1_CHAINS_OUT=$(abspath $(ECO1_DIR)/reports/scan_chains.txt) \
		$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow_eco1/place.tcl) RUN_LOG_NAME_STEM=1_place \
		> $(ECO1_DIR)/place.log 2>&1 || { tail -20 $(ECO1_DIR)/place.log; exit 1; }
	@cat $(ECO1_DIR)/place.txt

eco1-place: final
	$(MAKE) --no-print-directory $(ECO1_CHANGE)/2_grt.odb

# Detailed routing of the changed nets
$(ECO1_CHANGE)/3_route.odb: $(ECO1_CHANGE)/2_grt.odb flow_eco1/route.tcl
	$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow_eco1/route.tcl) RUN_LOG_NAME_STEM=3_route \
		> $(ECO1_DIR)/route.log 2>&1 || { tail -20 $(ECO1_DIR)/route.log; exit 1; }
	@grep -E "DRT-0199|Total wire length|Number of violations|antenna" $(ECO1_DIR)/route.log | tail -6

eco1-route: $(ECO1_CHANGE)/3_route.odb

# ======================================================================
# Repair on extracted parasitics, fill and final stages
# ======================================================================

# The 1.0 repair stage runs unchanged on the routed change: it reads
# 5_route.odb of its variant and writes the repaired block to eco1
$(ECO1_CHANGE)/5_route.odb: $(ECO1_CHANGE)/3_route.odb
	cp $< $@

$(ECO1_DIR)/route.def: $(ECO1_CHANGE)/3_route.odb flow/write_def.tcl
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(ECO1_DIR)/route.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ECO1_DIR)/write_def.log 2>&1

$(ECO1_DIR)/route.spef: $(ECO1_DIR)/route.def flow/extract.tcl
	$(call extract_run,$<,$@)

$(ECO1_RESULTS)/5_route.odb: $(ECO1_CHANGE)/5_route.odb $(ECO1_DIR)/route.spef flow/eco.tcl flow/config.mk
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $(ECO1_RESULTS)/6_* $(ECO1_LOGS)/6_*
	ECO_SPEF=$(abspath $(ECO1_DIR)/route.spef) ECO_RESULTS=$(abspath $(ECO1_RESULTS)) \
	ECO_REPORT=$(abspath $(ECO1_DIR)/repair.txt) \
		$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		> $(ECO1_DIR)/repair.log 2>&1 || { tail -20 $(ECO1_DIR)/repair.log; exit 1; }
	@cat $(ECO1_DIR)/repair.txt

eco1-repair: $(ECO1_RESULTS)/5_route.odb

# Fill, final report and GDS of the repaired block
$(ECO1_ODB): $(ECO1_RESULTS)/5_route.odb
	$(FLOW_MAKE) FLOW_VARIANT=eco1 -o $(abspath $(ECO1_RESULTS))/5_route.odb \
	    -o $(abspath $(ECO1_RESULTS))/5_route.sdc finish > $(ECO1_DIR)/finish.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/finish.log; exit 1; }

eco1: eco1-place
	$(MAKE) --no-print-directory $(ECO1_ODB)
	@mkdir -p $(ECO1_DIR)/logs
	$(MAKE) --no-print-directory $(ECO1_VARS) final-views

# ======================================================================
# Views, timing and checks of the changed block
# ======================================================================

# The 1.0 rules, pointed at the change's database and folders
ECO1_VARS = FLOW_DIR=$(ECO1_DIR) FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(ECO1_DIR)/reports FLOW_SDC=$(FLOW_SDC) \
            FLOW_LOGS=$(ECO1_DIR)/logs FINAL_RESULTS=$(ECO1_RESULTS) VIEWS_DIR=$(ECO1_DIR)/views \
            SCAN_DIR=$(ECO1_DIR)/scan HANDOFF_DIR=build/handoff-1.1 HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/pse_eco1
ECO1_MAKE = $(MAKE) --no-print-directory $(ECO1_VARS)

ECO1_VIEWS_COMMITTED = views_eco1

.PHONY: eco1-views eco1-views-commit eco1-timing eco1-picture eco1-signoff eco1-signoff-run eco1-checks \
        eco1-reset-states eco1-unit eco1-equivalence ci-eco1

eco1-views: eco1
	$(ECO1_MAKE) -j $(VIEW_JOBS) $(subst $(VIEWS_DIR),$(ECO1_DIR)/views,$(VIEW_FILES))

eco1-views-commit: eco1-views
	mkdir -p $(ECO1_VIEWS_COMMITTED)
	cp $(addprefix $(ECO1_DIR)/views/,$(COMMITTED_VIEWS)) $(ECO1_VIEWS_COMMITTED)/
	@git status --short $(ECO1_VIEWS_COMMITTED)/

eco1-timing: eco1
	$(ECO1_MAKE) -j $(TIMING_JOBS) timing-figures

# The whole block, and the quadrant of the change with its cells
# highlighted
ECO1_PICTURE_AREA = 95 0 195 85
eco1-picture: eco1
	$(ECO1_MAKE) final-picture
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO1_DIR)/pse.final.def FLOW_PNG=$(ECO1_DIR)/pse.change.png \
	FLOW_PNG_WIDTH=1200 FLOW_PNG_AREA="$(ECO1_PICTURE_AREA)" \
		$(OPENROAD) -no_init -gui -exit flow_eco1/picture.tcl > $(ECO1_DIR)/logs/change_picture.log 2>&1
	convert $(ECO1_DIR)/pse.change.png -resize 700x -colors 32 $(ECO1_DIR)/pse.change.small.png
	@echo "eco1-picture: $(ECO1_DIR)/pse.final.small.png, $(ECO1_DIR)/pse.change.small.png"

# ======================================================================
# Sign-off
# ======================================================================

# The change's own configuration, then the project's checks on its
# layout and its patched sources
SIGNOFF_BUILD_1.1 = eco1-synth eco1-views power-sources eco1-timing

eco1-signoff: $(SIGNOFF_BUILD_1.1)
	$(MAKE) --no-print-directory eco1-signoff-run

eco1-signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/pse_eco1.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pse_eco1 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j 1 -k eco1-checks || status=1; \
	exit $$status

eco1-checks: eco1-reset-states eco1-unit
	$(ECO1_MAKE) -k check-final-layout check-clock check-clock-fault check-scan check-scan-fault

# No control output unknown after a reset, on the patched RTL
eco1-reset-states: eco1-sources
	bash $(ECO1_SRC)/tb/run.sh four-state resets

eco1-unit: eco1-sources
	RTL_DIR=$(abspath $(ECO1_SRC)/rtl) BUILD_DIR=$(abspath $(ECO1_DIR)/unit) bash $(ECO1_SRC)/tests/unit/run.sh

# ======================================================================
# Continuous integration
# ======================================================================

# The ECO reads the 1.0 constraints and changes no port, so its early run
# takes the placed 1.0 DEF, after the chains are stitched. Both
# configurations must name the same mode files for that to hold.
ECO1_MODES_FAULT = $(ECO1_DIR)/modes-fault

.PHONY: eco1-early eco1-modes-fault

ci-eco1: eco1-sources
	signoff run signoff/pse_eco1.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-function
	$(MAKE) --no-print-directory eco1-early eco1-modes-fault

eco1-early: place
	python3 scripts/same_modes.py signoff/pse.toml signoff/pse_eco1.toml
	signoff run signoff/pse_eco1.toml -j $(THREADS) --early build/flow/pse.placed.def --out $(SIGNOFF_OUT)/eco1-early

# The comparison must fail on a copy whose shift mode reads other constraints
eco1-modes-fault:
	mkdir -p $(ECO1_MODES_FAULT)
	sed 's#^sdc  = \["constraints/shift.sdc"\]#sdc  = ["constraints/func.sdc"]#' signoff/pse_eco1.toml > $(ECO1_MODES_FAULT)/pse_eco1.toml
	@if cmp -s signoff/pse_eco1.toml $(ECO1_MODES_FAULT)/pse_eco1.toml; then \
	    echo "eco1-modes-fault: the shift mode's constraints were not found"; exit 1; fi
	@if python3 scripts/same_modes.py signoff/pse.toml $(ECO1_MODES_FAULT)/pse_eco1.toml; then \
	    echo "eco1-modes-fault: a mode with other constraints passed"; exit 1; fi
	@echo "eco1-modes-fault: the comparison failed as it must"

# ======================================================================
# Logic difference
# ======================================================================

# Compare points of the patched synthesis that differ from 1.0, the cone
# that the netlist change must reproduce
eco1-diff: eco1-synth synth
	$(LOGIC_DIFF) $(ECO1_DIR)/diff $(SYNTH_NETLIST) $(ECO1_SYNTH) $(THREADS) $(SLOW_LIBS)

# ======================================================================
# Slack at the changed endpoints
# ======================================================================

# Each mode and slow or fast corner, on the 1.0 layout and on the change
ECO1_PATH_RUNS = func.slow func.fast shift.slow shift.fast
eco1_path_run  = TIMING_OUT=$(ECO1_DIR)/paths/$(1).$(2).txt \
                 TIMING_LIBS="$(call timing_libs,$(call view_tag,$(word 2,$(subst ., ,$(2)))))" \
                 TIMING_LEFS="$(TIMING_LEFS)" TIMING_DEF=$(3) TIMING_SDC=constraints/$(word 1,$(subst ., ,$(2))).sdc \
                 TIMING_SPEF=$(4) $(OPENROAD) -exit -no_init flow_eco1/paths.tcl > $(ECO1_DIR)/paths/$(1).$(2).log 2>&1 \
                 || { tail -5 $(ECO1_DIR)/paths/$(1).$(2).log; exit 1; }

.PHONY: eco1-paths
eco1-paths: eco1-timing final-timing
	mkdir -p $(ECO1_DIR)/paths
	$(foreach run,$(ECO1_PATH_RUNS),$(call eco1_path_run,1.0,$(run),$(FLOW_DIR)/pse.final.def,$(TIMING_DIR)/pse.spef) &&) true
	$(foreach run,$(ECO1_PATH_RUNS),$(call eco1_path_run,1.1,$(run),$(ECO1_DIR)/pse.final.def,$(ECO1_DIR)/timing/pse.spef) &&) true
	@for run in $(ECO1_PATH_RUNS); do for release in 1.0 1.1; do \
	    echo "== $$release $$run"; cat $(ECO1_DIR)/paths/$$release.$$run.txt; done; done
