# ----------------------------------------------------------------------
# analysis.mk  Wiring, stage timing and decide cycles of pse4
# ----------------------------------------------------------------------

# The pse4 databases come from its own flow, which these targets never
# run. The 1.0 figures are taken from the 1.0 build as it stands. Paths
# are spelt out, because the layout rules may run in a sub-make whose
# FLOW_DIR points at pse4.
ANALYSIS_DIR     = $(PSE4_DIR)/analysis
ANALYSIS_THREADS = 4
PSE4_RESULTS    ?= $(PSE4_DIR)/flow/results/asap7/pse/base
PSE4_NETLIST    ?= $(PSE4_DIR)/synth/pse.synth.v
RELEASE_RESULTS  = build/flow/results/asap7/pse/base
RELEASE_NETLIST  = build/synth/pse.synth.v

.PHONY: wiring-1.0 pse4-wiring b0-port-1.0 pse4-b0-port stages-1.0 pse4-stages \
        pse4-wiring-fault pse4-stages-fault eco1-overflow

# ======================================================================
# Wiring at B8's west face and under B0
# ======================================================================

# $(1) folder, $(2) database
wiring_run = mkdir -p $(1) && \
	WIRING_ODB=$(2) WIRING_REPORT=$(1)/wiring.txt WIRING_FIGURES=$(1)/wiring.figures \
	$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) pse4/wiring.tcl > $(1)/wiring.log 2>&1 \
	|| { tail -5 $(1)/wiring.log; exit 1; }

# $(1) folder, $(2) synthesized netlist
port_run = mkdir -p $(1) && \
	WIRING_NETLIST=$(2) WIRING_LEFS="$(TIMING_LEFS)" WIRING_REPORT=$(1)/b0_port.txt \
	WIRING_FIGURES=$(1)/b0_port.figures \
	$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) pse4/wiring.tcl > $(1)/b0_port.log 2>&1 \
	|| { tail -5 $(1)/b0_port.log; exit 1; }

wiring-1.0: b0-port-1.0
	$(call wiring_run,$(ANALYSIS_DIR)/1.0,$(RELEASE_RESULTS)/5_1_grt.odb)
	@cat $(ANALYSIS_DIR)/1.0/wiring.txt

b0-port-1.0:
	$(call port_run,$(ANALYSIS_DIR)/1.0,$(RELEASE_NETLIST))
	@cat $(ANALYSIS_DIR)/1.0/b0_port.txt

pse4-wiring: pse4-b0-port
	@test -f $(PSE4_RESULTS)/5_1_grt.odb || { echo "pse4-wiring: no global route of pse4 in $(PSE4_RESULTS)"; exit 1; }
	$(call wiring_run,$(ANALYSIS_DIR)/pse4,$(PSE4_RESULTS)/5_1_grt.odb)
	@cat $(ANALYSIS_DIR)/pse4/wiring.txt

pse4-b0-port:
	@test -f $(PSE4_NETLIST) || { echo "pse4-b0-port: no pse4 netlist at $(PSE4_NETLIST)"; exit 1; }
	$(call port_run,$(ANALYSIS_DIR)/pse4,$(PSE4_NETLIST))
	@cat $(ANALYSIS_DIR)/pse4/b0_port.txt

# The count must fail on a database that was never globally routed
pse4-wiring-fault:
	mkdir -p $(ANALYSIS_DIR)/fault
	@if WIRING_ODB=$(RELEASE_RESULTS)/4_cts.odb WIRING_REPORT=$(ANALYSIS_DIR)/fault/wiring.txt \
		WIRING_FIGURES=$(ANALYSIS_DIR)/fault/wiring.figures \
		$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) pse4/wiring.tcl \
		> $(ANALYSIS_DIR)/fault/wiring.log 2>&1; then \
		echo "pse4-wiring-fault: a database without guides was counted"; exit 1; fi
	@grep "FLW-1506" $(ANALYSIS_DIR)/fault/wiring.log | head -1

# ======================================================================
# Stage timing of the placed block at SS
# ======================================================================

# $(1) folder, $(2) placed database, $(3) constraints
stages_run = mkdir -p $(1) && \
	STAGES_ODB=$(2) STAGES_SDC=$(3) STAGES_LIBS="$(call timing_libs,SS)" STAGES_RC=$(KIT_DIR)/setRC.tcl \
	STAGES_REPORT=$(1)/stages.txt STAGES_FIGURES=$(1)/stages.figures \
	$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) pse4/stages.tcl > $(1)/stages.log 2>&1 \
	|| { tail -5 $(1)/stages.log; exit 1; }

stages-1.0:
	$(call stages_run,$(ANALYSIS_DIR)/1.0,$(RELEASE_RESULTS)/3_place.odb,$(RELEASE_RESULTS)/3_place.sdc)
	@sed -n '/^stage /,/^$$/p' $(ANALYSIS_DIR)/1.0/stages.txt

pse4-stages:
	@test -f $(PSE4_RESULTS)/3_place.odb || { echo "pse4-stages: no placement of pse4 in $(PSE4_RESULTS)"; exit 1; }
	$(call stages_run,$(ANALYSIS_DIR)/pse4,$(PSE4_RESULTS)/3_place.odb,$(PSE4_RESULTS)/3_place.sdc)
	@sed -n '/^stage /,/^$$/p' $(ANALYSIS_DIR)/pse4/stages.txt

# The timing must fail when the core clock reaches no register, here as
# a virtual clock of the same name
pse4-stages-fault:
	mkdir -p $(ANALYSIS_DIR)/fault
	sed 's/^\(create_clock -name clk .*\) \[get_ports {clk}\]$$/\1/' $(RELEASE_RESULTS)/3_place.sdc \
		> $(ANALYSIS_DIR)/fault/virtual_clk.sdc
	@test $$(diff $(RELEASE_RESULTS)/3_place.sdc $(ANALYSIS_DIR)/fault/virtual_clk.sdc | grep -c '^>') -eq 1 \
		|| { echo "pse4-stages-fault: no clk definition to change"; exit 1; }
	@if STAGES_ODB=$(RELEASE_RESULTS)/3_place.odb STAGES_SDC=$(ANALYSIS_DIR)/fault/virtual_clk.sdc \
		STAGES_LIBS="$(call timing_libs,SS)" STAGES_RC=$(KIT_DIR)/setRC.tcl \
		STAGES_REPORT=$(ANALYSIS_DIR)/fault/stages.txt STAGES_FIGURES=$(ANALYSIS_DIR)/fault/stages.figures \
		$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) pse4/stages.tcl \
		> $(ANALYSIS_DIR)/fault/stages.log 2>&1; then \
		echo "pse4-stages-fault: stages were timed without a clock"; exit 1; fi
	@grep "FLW-1524" $(ANALYSIS_DIR)/fault/stages.log | head -1

# ======================================================================
# Global-route overflow of the 1.1 change
# ======================================================================

# Read from the grid that the incremental global routing left in the
# change's database, which the release flow never prints
eco1-overflow:
	@test -f $(ECO1_CHANGE)/2_grt.odb || { echo "eco1-overflow: no $(ECO1_CHANGE)/2_grt.odb"; exit 1; }
	mkdir -p $(ANALYSIS_DIR)/eco1
	OVERFLOW_ODB=$(ECO1_CHANGE)/2_grt.odb OVERFLOW_REPORT=$(ANALYSIS_DIR)/eco1/overflow.txt \
		$(PNR_EXE) -exit -no_init -threads $(ANALYSIS_THREADS) flow_eco1/overflow.tcl \
		> $(ANALYSIS_DIR)/eco1/overflow.log 2>&1 || { tail -5 $(ANALYSIS_DIR)/eco1/overflow.log; exit 1; }
	@cat $(ANALYSIS_DIR)/eco1/overflow.txt

# ======================================================================
# Paths into and out of the SRAMs on pse4's routed layout
# ======================================================================

# One session for each corner: setup at SS, hold at FF
PSE4_SRAM_DIR = $(PSE4_DIR)/flow/sram_paths

# $(1) corner, $(2) path delay
sram_paths_run = TIMING_CORNER=$(1) SRAM_PATH_DELAY=$(2) SRAM_REPORT=$(PSE4_SRAM_DIR)/$(1).txt \
	TIMING_LIBS="$(call timing_libs,$(call view_tag,$(1)))" TIMING_LEFS="$(TIMING_LEFS)" \
	TIMING_DEF=$(PSE4_DIR)/flow/pse.final.def TIMING_SPEF=$(PSE4_DIR)/flow/timing/pse.spef \
	TIMING_SDC=$(PSE4_SDC_DIR)/func.sdc \
	$(OPENROAD) -exit -no_init pse4/sram_paths.tcl > $(PSE4_SRAM_DIR)/$(1).log 2>&1 \
	|| { tail -5 $(PSE4_SRAM_DIR)/$(1).log; exit 1; }

pse4-sram-paths:
	@test -f $(PSE4_DIR)/flow/timing/pse.spef || { echo "pse4-sram-paths: no routed parasitics, run make pse4-timing"; exit 1; }
	mkdir -p $(PSE4_SRAM_DIR)
	$(call sram_paths_run,slow,max)
	$(call sram_paths_run,fast,min)
	@cat $(PSE4_SRAM_DIR)/slow.txt $(PSE4_SRAM_DIR)/fast.txt

# ======================================================================
# Cycles around a decide
# ======================================================================

.PHONY: pse4-rate pse4-rate-fault

# Breakdown of the cycles from a block's last record to the next block's
# first write, for three record orders in both simulators
pse4-rate: pse4-sources
	@$(PSE4_SOURCES_CHECK)
	SOURCES=$(abspath $(PSE4_SRC)) BUILD_DIR=$(abspath $(PSE4_DIR))/rate bash tests/rate/run.sh

# The breakdown must fail on a design whose decides never re-tag
PSE4_RATE_FAULT = $(PSE4_DIR)/rate-fault

pse4-rate-fault: pse4-sources
	@$(PSE4_SOURCES_CHECK)
	if [ -e $(PSE4_RATE_FAULT) ]; then chmod -R u+w $(PSE4_RATE_FAULT); rm -rf $(PSE4_RATE_FAULT); fi
	mkdir -p $(PSE4_RATE_FAULT)
	cp -r $(PSE4_SRC)/rtl $(PSE4_SRC)/model $(PSE4_SRC)/tb $(PSE4_SRC)/design.json $(PSE4_RATE_FAULT)/
	chmod -R u+w $(PSE4_RATE_FAULT)
	sed "s/retag_valid <= 1'b1;/retag_valid <= 1'b0;/" $(PSE4_SRC)/rtl/pse_dispatch.sv \
		> $(PSE4_RATE_FAULT)/rtl/pse_dispatch.sv
	@test $$(diff $(PSE4_SRC)/rtl/pse_dispatch.sv $(PSE4_RATE_FAULT)/rtl/pse_dispatch.sv | grep -c '^>') -eq 1 \
		|| { echo "pse4-rate-fault: no re-tag line to change"; exit 1; }
	@if SOURCES=$(abspath $(PSE4_RATE_FAULT)) BUILD_DIR=$(abspath $(PSE4_RATE_FAULT))/run SIMULATORS=simulator \
		BLOCKS=5 bash tests/rate/run.sh rate > $(PSE4_RATE_FAULT)/run.log 2>&1; then \
		echo "pse4-rate-fault: a design without re-tags passed"; exit 1; fi
	@grep -m2 "RATE FAIL" $(PSE4_RATE_FAULT)/run/rate.simulator.log
