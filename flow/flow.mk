# ----------------------------------------------------------------------
# flow.mk  Floorplan and placement targets
# ----------------------------------------------------------------------

-include tools/layout.mk

FLOW_DIR      = build/flow
FLOW_RESULTS  = $(FLOW_DIR)/results/asap7/pse/base
FLOW_REPORTS  = $(FLOW_DIR)/reports/asap7/pse/base
FLOW_LOGS     = $(FLOW_DIR)/logs/asap7/pse/base
FLOW_CONFIG  ?= flow/config.mk
FLOW_NETLIST ?= build/synth/pse.synth.v
MODE_SDC_DIR ?= constraints
FUNC_SDC      = $(MODE_SDC_DIR)/func.sdc
FLOW_SDC     ?= $(FLOW_DIR)/flow.sdc
FLOW_CORES   ?= 8
OPENROAD     ?= openroad

# The routed block is repaired by the ECO stage, whose results are a
# flow variant of their own. Every final view comes from there.
ECO_DIR       = $(FLOW_DIR)/eco
ECO_RESULTS   = $(FLOW_DIR)/results/asap7/pse/eco
ECO_LOGS      = $(FLOW_DIR)/logs/asap7/pse/eco
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB    ?= $(FINAL_RESULTS)/6_final.odb

# The platform marks these unusable, but its list is overwritten by any
# list from the design, so the flow's own goes on the command line. Flops
# and latches stay LVT.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* ICG* \
                DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

FLOW_TCL = $(wildcard flow/*.tcl)

.PHONY: floorplan place cts grt route final picture check-layout check-layout-fault place-def ir \
        power-sources run-row final-views place-checks-fault final-picture eco

# ======================================================================
# Inputs
# ======================================================================

# The netlist and constraints enter the flow as its synthesis results
# The netlist and constraints enter the flow as its synthesis results.
# The flow is told never to remake them, so a new copy removes the
# stage built from the old one.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# The layout's constraints keep the hold checks of the scan paths
$(FLOW_DIR)/flow.sdc: $(FUNC_SDC) flow/flow_sdc.sed
	mkdir -p $(FLOW_DIR)
	sed -f flow/flow_sdc.sed $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 5 || { echo "flow.sdc: the scan lines of $< have changed"; exit 1; }

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

kit_ready:
	@test -f build/kit/asap7/config.mk || { echo "build/kit/asap7 is missing: make kit"; exit 1; }

# ======================================================================
# Stages
# ======================================================================

floorplan: kit_ready $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place
	$(MAKE) --no-print-directory place-def

cts: place
	$(FLOW_MAKE) cts

# Global routing alone, to judge congestion before detailed routing
grt: cts
	$(FLOW_MAKE) grt

route: cts
	$(FLOW_MAKE) route

# Repair on the extracted routed block, then fill, final report and GDS
# of the repaired block. The SRAMs have no layout and stay black boxes
# in the GDS.
eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

final: eco
	$(FLOW_MAKE) FLOW_VARIANT=eco -o $(abspath $(ECO_RESULTS))/5_route.odb \
	    -o $(abspath $(ECO_RESULTS))/5_route.sdc finish
	$(MAKE) --no-print-directory final-views

# ======================================================================
# ECO stage
# ======================================================================

# The open timer's extraction of the routed DEF, as sign-off reads it
TIMING_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L SL R,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeram_256x64.lef
extract_run = EXTRACT_LEFS="$(TIMING_LEFS)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
              EXTRACT_RC_TCL=$(KIT_DIR)/setRC.tcl EXTRACT_RULES=$(KIT_DIR)/rcx_patterns.rules \
              $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/extract.tcl > $(2).log 2>&1 \
              || { tail -5 $(2).log; exit 1; }; \
              $(SPEF_UNSTAMP) $(2)

# The extraction writes the time of day into the SPEF header's *DATE
# line. That line is rewritten to a fixed text, as the GDS is written
# without merge times, so that a rebuild gives the same file. The check
# fails unless exactly one such line was found among the header lines.
SPEF_UNSTAMP = python3 scripts/spef_unstamp.py

.PHONY: spef-unstamp-fault

# A header without a *DATE line must stop it, and one with the line must
# come out fixed
spef-unstamp-fault:
	mkdir -p build/spef-fault
	printf '*SPEF "ieee 1481-1999"\n*DESIGN "pse"\n*VENDOR "none"\n*NAME_MAP\n' > build/spef-fault/nodate.spef
	@if $(SPEF_UNSTAMP) build/spef-fault/nodate.spef; then \
	    echo "spef-unstamp-fault: a header without *DATE passed"; exit 1; fi
	printf '*SPEF "ieee 1481-1999"\n*DATE "00:00:01 Friday January 1, 2027"\n*NAME_MAP\n' > build/spef-fault/dated.spef
	$(SPEF_UNSTAMP) build/spef-fault/dated.spef
	grep -qx '\*DATE "not stamped"' build/spef-fault/dated.spef
	@echo "spef-unstamp-fault: stopped on the header without *DATE"

$(ECO_DIR)/route.def: $(FLOW_RESULTS)/5_route.odb flow/write_def.tcl
	mkdir -p $(ECO_DIR)
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(ECO_DIR)/route.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ECO_DIR)/write_def.log 2>&1

$(ECO_DIR)/route.spef: $(ECO_DIR)/route.def flow/extract.tcl
	$(call extract_run,$<,$@)

# A new result removes the final stages built from the old one
$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_DIR)/route.spef flow/eco.tcl $(FLOW_CONFIG)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	ECO_SPEF=$(abspath $(ECO_DIR)/route.spef) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
	ECO_REPORT=$(abspath $(ECO_DIR)/eco.txt) \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		> $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco.txt

# ======================================================================
# Routed timing in the open timer
# ======================================================================

# One session a mode and corner on the final DEF and its extraction, in
# the timer that sign-off runs
TIMING_DIR   = $(FLOW_DIR)/timing
TIMING_RUNS  = func.slow func.fast func.typical shift.slow shift.fast
TIMING_JOBS  = 5
timing_libs  = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_*.lib* $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_*.lib* \
                                 $(LIB_DIR)/asap7sc7p5t_*_RVT_$(1)_*.lib*)) $(LIB_DIR)/fakeram_256x64.lib

.PHONY: final-timing timing-figures
final-timing: final
	$(MAKE) --no-print-directory -j $(TIMING_JOBS) timing-figures

timing-figures: $(foreach run,$(TIMING_RUNS),$(TIMING_DIR)/$(run).figures)
	@for run in $(TIMING_RUNS); do echo "$$run: $$(tr '\n' ' ' < $(TIMING_DIR)/$$run.figures)"; done

$(TIMING_DIR)/pse.spef: $(FLOW_DIR)/pse.final.def flow/extract.tcl
	mkdir -p $(TIMING_DIR)
	$(call extract_run,$<,$@)

$(TIMING_DIR)/%.figures: $(TIMING_DIR)/pse.spef flow/final_timing.tcl
	TIMING_MODE=$(word 1,$(subst ., ,$*)) TIMING_CORNER=$(word 2,$(subst ., ,$*)) TIMING_OUT=$(TIMING_DIR)/$* \
	TIMING_LIBS="$(call timing_libs,$(call view_tag,$(word 2,$(subst ., ,$*))))" TIMING_LEFS="$(TIMING_LEFS)" \
	TIMING_DEF=$(FLOW_DIR)/pse.final.def TIMING_SDC=$(MODE_SDC_DIR)/$(word 1,$(subst ., ,$*)).sdc \
	TIMING_SPEF=$(TIMING_DIR)/pse.spef \
		$(OPENROAD) -exit -no_init flow/final_timing.tcl > $(TIMING_DIR)/$*.log 2>&1 \
		|| { tail -5 $(TIMING_DIR)/$*.log; exit 1; }

# ======================================================================
# Hold report
# ======================================================================

# Hold cells of the final database by endpoint class, and hold slack by
# class with them taken out, in both modes at both corners. The database
# is named from the base results folder, as the flow's loader reads it.
HOLD_REPORT_MARGIN ?= 25
.PHONY: hold-report
hold-report: final
	HOLD_ODB=../$(notdir $(FINAL_RESULTS))/6_final.odb HOLD_ODB_SDC=../$(notdir $(FINAL_RESULTS))/6_final.sdc \
	HOLD_MARGIN_PS=$(HOLD_REPORT_MARGIN) HOLD_REPORT=$(abspath $(FLOW_DIR))/hold_report.txt \
	HOLD_MODES="func=$(abspath $(MODE_SDC_DIR)/func.sdc) shift=$(abspath $(MODE_SDC_DIR)/shift.sdc)" \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/hold_report.tcl) RUN_LOG_NAME_STEM=hold_report \
		> $(FLOW_DIR)/hold_report.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_report.log; exit 1; }
	@cat $(FLOW_DIR)/hold_report.txt

# ======================================================================
# Views and checks
# ======================================================================

# DEF of the placed design, for the early sign-off run and the checks
place-def: $(FLOW_DIR)/pse.placed.def

# Final views under the names that sign-off reads. The flow draws pins on
# datatype 16 alone, and they are copied to 20 for the layout checks.
final-views: $(FLOW_DIR)/pse.final.def $(FLOW_DIR)/pse.final.v $(FLOW_DIR)/pse.final.gds

# Written from the final database, because the flow's own DEF has lost
# the routing obstructions of the keep-out that the layout check reads
$(FLOW_DIR)/pse.final.def: $(FINAL_ODB)
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(FLOW_DIR)/pse.final_taps.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_LOGS)/write_def_final.log 2>&1

$(FLOW_DIR)/pse.final.v: $(FINAL_RESULTS)/6_final.v
	cp $< $@

$(FLOW_DIR)/pse.final.gds: $(FINAL_RESULTS)/6_final.gds flow/gds_pins.py
	klayout -zz -rd in_gds=$< -rd out_gds=$@ -r flow/gds_pins.py > $(FLOW_LOGS)/gds_pins.log 2>&1
	@tail -1 $(FLOW_LOGS)/gds_pins.log

$(FLOW_DIR)/pse.placed.def: $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(FLOW_DIR)/pse.placed.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_LOGS)/write_def.log 2>&1

$(FLOW_DIR)/pse.floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	FLOW_ODB=$< FLOW_DEF=$@ FLOW_VERILOG=$(FLOW_DIR)/pse.floorplan.v \
		$(PNR_EXE) -exit -no_init flow/write_def.tcl > $(FLOW_LOGS)/write_def_floorplan.log 2>&1

# The cells show only at 900 pixels or more, so a small copy for the
# documents is scaled down from that
PICTURE_WIDTH ?= 900
picture: $(FLOW_DIR)/pse.placed.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PNG=$(FLOW_DIR)/pse.placed.png FLOW_PNG_WIDTH=$(PICTURE_WIDTH) \
		$(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	convert $(FLOW_DIR)/pse.placed.png -resize 600x -colors 32 $(FLOW_DIR)/pse.placed.small.png
	@echo "picture: $(FLOW_DIR)/pse.placed.png, $(FLOW_DIR)/pse.placed.small.png"

# The routed layout, for the run records
final-picture: $(FLOW_DIR)/pse.final.def
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_PNG=$(FLOW_DIR)/pse.final.png FLOW_PNG_WIDTH=$(PICTURE_WIDTH) \
		$(OPENROAD) -no_init -gui -exit flow/picture.tcl > $(FLOW_LOGS)/final_picture.log 2>&1
	convert $(FLOW_DIR)/pse.final.png -resize 600x -colors 64 $(FLOW_DIR)/pse.final.small.png
	@echo "final-picture: $(FLOW_DIR)/pse.final.png, $(FLOW_DIR)/pse.final.small.png"

check-layout: $(FLOW_DIR)/pse.placed.def
	CHECK_DEF=$< CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v CHECK_SDC=$(FLOW_SDC) \
		$(OPENROAD) -no_init -exit scripts/check_layout.tcl

# IR drop of a stage's grid at the bump feed points (STAGE=2_floorplan
# or 3_place)
IR_STAGE ?= 2_floorplan
ir: power-sources
	FLOW_ODB=$(FLOW_RESULTS)/$(IR_STAGE).odb FLOW_IR_DIR=$(FLOW_DIR)/ir \
		FLOW_LIB_DIR=build/kit/asap7/lib/NLDM FLOW_PLATFORM=build/kit/asap7 \
		FLOW_SDC=$(FLOW_SDC) \
		$(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/ir.tcl \
		> $(FLOW_LOGS)/ir_$(IR_STAGE).log 2>&1
	@cat $(FLOW_DIR)/ir/ir.txt

# Static drop of the final block at the sign-off run's power of each
# instance: once with the SRAMs as sign-off counts them (their Liberty power
# at the workload plus 1.5 mW each) and once at 1.5 mW each alone
IR_POWER_TSV ?= $(SIGNOFF_OUT)/pse/power/instances.tsv
.PHONY: ir-final
ir-final: power-sources
	@test -s $(IR_POWER_TSV) || { echo "ir-final: no instance power in $(IR_POWER_TSV)"; exit 1; }
	@for case in added alone; do \
	    mkdir -p $(FLOW_DIR)/ir-final/$$case; \
	    cp $(FLOW_DIR)/ir/VDD.vsrc $(FLOW_DIR)/ir/VSS.vsrc $(FLOW_DIR)/ir-final/$$case/; \
	    FLOW_ODB=$(FINAL_ODB) FLOW_IR_DIR=$(FLOW_DIR)/ir-final/$$case FLOW_POWER_TSV=$(IR_POWER_TSV) \
	    FLOW_SRAM_ADDED=$$(test $$case = added && echo 1 || echo 0) \
	    FLOW_LIB_DIR=build/kit/asap7/lib/NLDM FLOW_PLATFORM=build/kit/asap7 FLOW_SDC=$(FLOW_SDC) \
	    $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/ir.tcl \
	    > $(FLOW_DIR)/ir-final/$$case.log 2>&1 || { tail -5 $(FLOW_DIR)/ir-final/$$case.log; exit 1; }; \
	    grep "FLW-096[04]" $(FLOW_DIR)/ir-final/$$case.log; \
	    sed "s/^/$$case: /" $(FLOW_DIR)/ir-final/$$case/ir.txt; \
	done

# Feed points of the bumps, for sign-off's power sources
POWER_SOURCES ?= flow/power_sources.toml
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	FLOW_ODB=$< FLOW_SOURCES=$(POWER_SOURCES) FLOW_IR_DIR=$(FLOW_DIR)/ir \
		$(PNR_EXE) -exit -no_init \
		flow/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1
	@tail -2 $(FLOW_LOGS)/power_sources.log

# The check must fail on a layout with a pin on the wrong edge
check-layout-fault: $(FLOW_DIR)/pse.placed.def
	mkdir -p $(FLOW_DIR)/fault
	python3 tests/faults/move_pin.py $< $(FLOW_DIR)/fault/pse.pin_moved.def
	@if CHECK_DEF=$(FLOW_DIR)/fault/pse.pin_moved.def CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
		CHECK_SDC=$(FLOW_SDC) $(OPENROAD) -no_init -exit scripts/check_layout.tcl \
		> $(FLOW_DIR)/fault/check_layout.log 2>&1; then \
		echo "check-layout-fault: the moved pin was not found"; exit 1; fi
	@grep "FAIL  pin_edges" $(FLOW_DIR)/fault/check_layout.log

# The placement checks must stop a constraint on a missing port, an
# untimed output and overlapping macros
place-checks-fault: $(FLOW_RESULTS)/3_place.odb
	FAULT_ODB=$< $(PNR_EXE) -exit -no_init tests/faults/place_checks.tcl \
		> $(FLOW_LOGS)/place_checks_fault.log 2>&1
	@grep "place_checks fault" $(FLOW_LOGS)/place_checks_fault.log
	@grep -q "every fault stopped" $(FLOW_LOGS)/place_checks_fault.log

# Rows of runs/runs.csv for the last run (RUN=route-NNN NOTES=...)
run-row:
	@python3 flow/run_row.py $(RUN) $(FLOW_REPORTS) $(FLOW_LOGS) $(VIEWS_DIR) "$(NOTES)"

# ======================================================================
# Hand-off views
# ======================================================================

# Each corner is timed in a session of its own, so that no view takes
# another corner's delays, and the sessions go side by side. The SRAM's
# typical view serves every corner.
VIEWS_DIR = build/views
VIEW_CORNERS = slow fast typical
VIEW_JOBS = 4
view_tag  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
view_libs = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(call view_tag,$(1))_*.lib* \
                              $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(call view_tag,$(1))_*.lib*)) \
            $(LIB_DIR)/fakeram_256x64.lib
view_run  = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(VIEWS_DIR)/nodrive.$(2).sdc \
            VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR) \
            VIEW_LIBS="$(call view_libs,$(1))" VIEW_SPEF=$(TIMING_DIR)/pse.spef \
            $(PNR_EXE) -exit -no_init -threads $(FLOW_CORES) flow/views.tcl \
            > $(VIEWS_DIR)/views_$(2)_$(1).log 2>&1 || { tail -5 $(VIEWS_DIR)/views_$(2)_$(1).log; exit 1; }

# The small views carry a header that names their database, scripts and
# target, and are committed under views/
VIEW_TARGET    ?= views
VIEW_HEADER     = python3 scripts/view_header.py --database $(FINAL_ODB) --target $(VIEW_TARGET)
COMMITTED_VIEWS = pse.lef $(foreach corner,$(VIEW_CORNERS),pse.$(corner).lib) pse.func.sdc pse.shift.sdc

VIEW_FILES = $(VIEWS_DIR)/pse.gds $(VIEWS_DIR)/pse.v $(VIEWS_DIR)/pse.def \
             $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))

.PHONY: views views-commit
views: final
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_FILES)
	@ls -l $(VIEW_FILES) $(VIEWS_DIR)/*.spef

# Copies the views just built over the committed ones, for a commit of
# their own
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	@git status --short views/

# The constraints without the driving cell of the ports
$(VIEWS_DIR)/nodrive.%.sdc: $(MODE_SDC_DIR)/%.sdc
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

# The slow session also writes the LEF and the functional constraints
$(VIEWS_DIR)/pse.%.lib: $(FINAL_ODB) $(TIMING_DIR)/pse.spef $(VIEWS_DIR)/nodrive.func.sdc flow/views.tcl \
                        scripts/view_header.py
	$(if $(filter slow,$*),VIEW_LEF=$(VIEWS_DIR)/pse.lef) $(call view_run,$*,func)
	$(VIEW_HEADER) $@
	$(if $(filter slow,$*),$(VIEW_HEADER) $(VIEWS_DIR)/pse.lef)

$(VIEWS_DIR)/pse.lef: $(VIEWS_DIR)/pse.slow.lib

$(VIEWS_DIR)/pse.func.sdc: $(VIEWS_DIR)/pse.slow.lib scripts/view_header.py
	$(VIEW_HEADER) --source $(VIEWS_DIR)/pse.func.slow.sdc $@

# Both slow sessions copy the parasitics to pse.slow.spef and read them
# back, so the shift session waits for the functional one
$(VIEWS_DIR)/pse.shift.slow.sdc: $(FINAL_ODB) $(TIMING_DIR)/pse.spef $(VIEWS_DIR)/nodrive.shift.sdc flow/views.tcl \
                                 | $(VIEWS_DIR)/pse.slow.lib
	$(call view_run,slow,shift)

$(VIEWS_DIR)/pse.shift.sdc: $(VIEWS_DIR)/pse.shift.slow.sdc scripts/view_header.py
	$(VIEW_HEADER) --source $< $@

$(VIEWS_DIR)/pse.gds: $(FLOW_DIR)/pse.final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pse.v: $(FLOW_DIR)/pse.final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pse.def: $(FLOW_DIR)/pse.final.def
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ======================================================================
# GDS merged twice
# ======================================================================

# The flow's merge of the final database runs twice into a folder of its
# own, each merge followed by the pin copy of pse.final.gds, on the build
# as it stands. The two results must be equal bit for bit.
GDS_TWICE_DIR = $(FLOW_DIR)/gds-twice

gds_merge = $(FLOW_MAKE) FLOW_VARIANT=$(notdir $(FINAL_RESULTS)) LOG_DIR=$(abspath $(GDS_TWICE_DIR)) \
            GDS_MERGED_FILE=$(abspath $(GDS_TWICE_DIR))/merged.$(1).gds do-gds-merged \
            > $(GDS_TWICE_DIR)/merge.$(1).log 2>&1 || { tail -5 $(GDS_TWICE_DIR)/merge.$(1).log; exit 1; }
gds_pins  = klayout -zz -rd in_gds=$(GDS_TWICE_DIR)/merged.$(1).gds -rd out_gds=$(GDS_TWICE_DIR)/pse.$(1).gds \
            -r flow/gds_pins.py > $(GDS_TWICE_DIR)/pins.$(1).log 2>&1 || { tail -5 $(GDS_TWICE_DIR)/pins.$(1).log; exit 1; }
gds_same  = cmp $(1) $(2) > $(GDS_TWICE_DIR)/cmp.log 2>&1

.PHONY: gds-twice gds-twice-fault

gds-twice:
	@test -s $(FINAL_RESULTS)/6_final.def || { echo "gds-twice: no $(FINAL_RESULTS)/6_final.def, build the layout first"; exit 1; }
	rm -rf $(GDS_TWICE_DIR)
	mkdir -p $(GDS_TWICE_DIR)
	$(call gds_merge,1)
	$(call gds_merge,2)
	$(call gds_pins,1)
	$(call gds_pins,2)
	@sha256sum $(GDS_TWICE_DIR)/pse.1.gds $(GDS_TWICE_DIR)/pse.2.gds $(FLOW_DIR)/pse.final.gds
	@if $(call gds_same,$(GDS_TWICE_DIR)/pse.1.gds,$(GDS_TWICE_DIR)/pse.2.gds); then \
	    echo "gds-twice: PASS, both merges give one GDS"; \
	else echo "gds-twice: FAIL, $$(cat $(GDS_TWICE_DIR)/cmp.log)"; exit 1; fi

# The comparison must fail on a copy of the second merge with one byte
# changed in the middle
gds-twice-fault:
	@test -s $(GDS_TWICE_DIR)/pse.2.gds || { echo "gds-twice-fault: no $(GDS_TWICE_DIR)/pse.2.gds, run gds-twice first"; exit 1; }
	python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 1; \
	            open(sys.argv[2], "wb").write(data)' $(GDS_TWICE_DIR)/pse.2.gds $(GDS_TWICE_DIR)/pse.changed.gds
	@if $(call gds_same,$(GDS_TWICE_DIR)/pse.1.gds,$(GDS_TWICE_DIR)/pse.changed.gds); then \
	    echo "gds-twice-fault: the changed byte was not found"; exit 1; fi
	@grep -q " differ: " $(GDS_TWICE_DIR)/cmp.log || { cat $(GDS_TWICE_DIR)/cmp.log; exit 1; }
	@echo "gds-twice-fault: $$(cat $(GDS_TWICE_DIR)/cmp.log)"
	rm $(GDS_TWICE_DIR)/pse.changed.gds

# ======================================================================
# Sign-off
# ======================================================================

# Every result is rebuilt from the checkout, the sign-off command judges
# the routed block, and the project's own checks cover the rest. Every
# check runs, and the target fails if any of them failed.
SIGNOFF_JOBS  = 4
SIGNOFF_FLAGS =
SCAN_DIR      = build/scan
SCAN_SIMULATE ?= tools/simulate.sh

.PHONY: signoff-1.0 signoff-1.0-run signoff-checks check-final-layout check-clock check-clock-fault check-scan \
        check-scan-fault check-reset-states check-reset-states-fault

# The bump feed points follow the floorplan's M9 straps, so they are
# written again first; a change shows in the checkout. The views are
# built first because the run compares them with the committed ones.
SIGNOFF_BUILD_1.0 = views power-sources final-timing

signoff-1.0: $(SIGNOFF_BUILD_1.0)
	$(MAKE) --no-print-directory signoff-1.0-run

# The run and the checks on the build as it stands. The checks go one at
# a time, even under make -j, because the reset run and its fault share
# build/tb.
signoff-1.0-run:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/pse.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pse $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -j 1 -k signoff-checks || status=1; \
	exit $$status

signoff-checks: check-final-layout check-clock check-clock-fault check-scan check-scan-fault \
                check-withdrawn check-reset-states check-reset-states-fault

# Utilization, keep-out, pins, macros, chains, SLVT share and layers
check-final-layout: $(FLOW_DIR)/pse.final.def
	CHECK_DEF=$< CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v CHECK_SDC=$(FLOW_SDC) \
		$(OPENROAD) -no_init -exit scripts/check_layout.tcl

# Port registers within 30 ps of their mean at every corner, on the
# extraction that sign-off reads
check-clock: $(FLOW_DIR)/pse.final.def $(TIMING_DIR)/pse.spef
	CLOCK_DEF=$< CLOCK_SPEF=$(TIMING_DIR)/pse.spef CLOCK_SDC=$(FUNC_SDC) \
		CLOCK_REPORT=$(FLOW_DIR)/clock_report.txt \
		$(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report.log 2>&1 \
		|| { cat $(FLOW_DIR)/clock_report.txt; exit 1; }
	@cat $(FLOW_DIR)/clock_report.txt

# The clock report must fail on a register without a clock
check-clock-fault: $(FLOW_DIR)/pse.final.def
	mkdir -p $(FLOW_DIR)/fault
	python3 tests/faults/cut_clock.py $< $(FLOW_DIR)/fault/pse.clock_cut.def
	@if CLOCK_DEF=$(FLOW_DIR)/fault/pse.clock_cut.def CLOCK_SDC=$(FUNC_SDC) \
		CLOCK_REPORT=$(FLOW_DIR)/fault/clock_report.txt \
		$(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(FLOW_DIR)/fault/clock_report.log 2>&1; then \
		echo "check-clock-fault: the register without a clock was not found"; exit 1; fi
	@grep "registers without a clock arrival" $(FLOW_DIR)/fault/clock_report.txt

# A pattern through every chain of the final netlist
check-scan: $(FLOW_DIR)/pse.final.v
	mkdir -p $(SCAN_DIR)
	tests/scan/run.sh $< $(FLOW_REPORTS)/scan_chains.txt $(SCAN_DIR)/final $(SCAN_SIMULATE) \
		> $(SCAN_DIR)/final.log 2>&1 || { grep -v '^warning' $(SCAN_DIR)/final.log | tail -25; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR)|passed, ' $(SCAN_DIR)/final.log

# No control output unknown after a reset of either domain, in four states
check-reset-states:
	bash tb/run.sh four-state resets

# The same run must fail on RTL with an output register left without reset
check-reset-states-fault:
	bash tests/faults/unreset_output.sh

# The same test must fail on a chain that is one flop short
check-scan-fault: $(FLOW_DIR)/pse.final.v
	mkdir -p $(SCAN_DIR)
	python3 tests/faults/break_chain.py $< $(SCAN_DIR)/broken.v
	@if tests/scan/run.sh $(SCAN_DIR)/broken.v $(FLOW_REPORTS)/scan_chains.txt $(SCAN_DIR)/broken \
		$(SCAN_SIMULATE) > $(SCAN_DIR)/broken.log 2>&1; then \
		echo "check-scan-fault: the broken chain was not found"; exit 1; fi
	@grep -E 'ERROR|passed, ' $(SCAN_DIR)/broken.log
