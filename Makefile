# ----------------------------------------------------------------------
# Makefile  Build of the pse block
# ----------------------------------------------------------------------

SHELL   = /bin/bash
THREADS = 6

.PHONY: all kit synth equivalence check-withdrawn model bench place floorplan
all: synth equivalence

# ======================================================================
# Kit
# ======================================================================

KIT_DIR = $(CURDIR)/build/kit/asap7
LIB_DIR = $(KIT_DIR)/lib/NLDM

# The layout flow reads the platform from the run-time copy
export PLATFORM_DIR = $(KIT_DIR)

# Slow corner, LVT first for flops and clock gates, SLVT for critical
# logic, RVT buffers for the port driver, SRAM last
SLOW_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/fakeram_256x64.lib

# A stage runs again when the content of its inputs changes, and every
# stage ends with the check for withdrawn SRAM views
kit:
	@scripts/stamped.sh build/kit/asap7.sha256 build/kit/asap7/config.mk \
	    "$(FLOW_HOME)/platforms/asap7 scripts/kit_setup.sh" \
	    scripts/kit_setup.sh build/kit/asap7
	@scripts/check_withdrawn.sh

check-withdrawn:
	@scripts/check_withdrawn.sh

include tools/tools.mk

# The layout stages come from flow/flow.mk and start from the kit copy and
# the synthesized netlist. The netlist keeps its date when synthesis
# writes the same one again.
ifneq ($(wildcard flow/flow.mk),)
floorplan place: kit synth
kit_ready: kit
build/synth/pse.synth.v: synth ;
else
floorplan place:
	@echo "$@: flow/flow.mk is missing"
	@exit 1
endif

-include flow/flow.mk

# ======================================================================
# Synthesis
# ======================================================================

DESIGN_JSON   = design.json
SYNTH_DIR     = build/synth
SYNTH_SDC     = constraints/func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/pse.synth.v
UNITS         = pse_dispatch,pse_lane,pse_version,pse_bank,pse_cost,pse_context,pse_apb,pse_counters

synth: kit
	@mkdir -p $(SYNTH_DIR)
	@python3 scripts/design_sources.py $(DESIGN_JSON) > $(SYNTH_DIR)/sources.f
	@scripts/stamped.sh $(SYNTH_NETLIST).sha256 $(SYNTH_NETLIST) \
	    "$(DESIGN_JSON) $$(sed 's/^+incdir+//; /^+/d' $(SYNTH_DIR)/sources.f) $(SYNTH_SDC) \
	     /opt/signoff/sdc.tcl tools/synth.tcl build/kit/asap7.sha256 scripts/unit_cells.py" \
	    bash -c 'cp -p $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous 2>/dev/null; \
	             $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	             cmp -s $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous && touch -r $(SYNTH_NETLIST).previous $(SYNTH_NETLIST); \
	             rm -f $(SYNTH_NETLIST).previous; \
	             python3 scripts/unit_cells.py $(SYNTH_DIR)/pse.hier.v pse $(UNITS) $(SLOW_LIBS) \
	                 > $(SYNTH_DIR)/pse.units.txt'
	@cat $(SYNTH_DIR)/pse.units.txt
	@scripts/check_withdrawn.sh

# ======================================================================
# Equivalence
# ======================================================================

# The last netlist of the layout flow through global placement, unless it
# is older than the synthesized one, which is then proved instead
PLACE_NETLIST  ?= build/flow/pse.placed.v
EQUIV_DIR       = build/equivalence
EQUIV_NETLIST   = $(shell if [ $(PLACE_NETLIST) -nt $(SYNTH_NETLIST) ]; then echo $(PLACE_NETLIST); \
                          else echo $(SYNTH_NETLIST); fi)

equivalence: synth
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@scripts/stamped.sh $(EQUIV_DIR)/report.json.sha256 $(EQUIV_DIR)/report.json \
	    "$(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(DESIGN_JSON) \
	     $$(sed 's/^+incdir+//; /^+/d' $(SYNTH_DIR)/sources.f) \
	     $(EQUIV_TOOL_FILES) build/kit/asap7.sha256" \
	    bash -c 'rm -f $(EQUIV_DIR)/report.json; \
	             $(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }; \
	             $(EQUIV_JOB) && cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN)'
	@scripts/check_withdrawn.sh

# ======================================================================
# Hooks of the other stages
# ======================================================================

model:
	@test -f model/protocol/run.sh || { echo "model: model/protocol/run.sh is missing"; exit 1; }
	bash model/protocol/run.sh

bench:
	@test -f tb/run.sh || { echo "bench: tb/run.sh is missing"; exit 1; }
	bash tb/run.sh

# ======================================================================
# Sign-off and continuous integration
# ======================================================================

SIGNOFF     = signoff run signoff/pse.toml -j $(THREADS)
SIGNOFF_OUT = build/signoff

.PHONY: ci ci-function ci-early ci-pse4

# Function checks on the sources, the flow through placement, its netlist
# proved against the RTL, the early constraint run and the layout targets,
# then the function checks of the 1.1 patched sources and of pse4 with its
# synthesis count
ci: ci-function place equivalence ci-early check-layout ci-eco1 ci-pse4

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

ci-early: place
	$(SIGNOFF) --early build/flow/pse.placed.def --out $(SIGNOFF_OUT)/early

ci-pse4: pse4-synth
	signoff run signoff/pse4.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/pse4-function

# ======================================================================
# Release
# ======================================================================

include flow/handoff.mk
-include flow_eco1/eco1.mk

# The whole sign-off of 1.0 and 1.1 with the release bars, then the
# hand-off folder of release 1.1 from the changed database, written even
# after a failed run because its manifest carries the verdict. The release
# compares its figures with the committed record, which a run of its own
# writes (make record).
.PHONY: release record
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory $(ECO1_VARS) check-handoff-fault handoff || exit 1; \
	cp build/handoff-1.1/manifest.txt runs/release-1.1.manifest.txt; \
	exit $$status

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record
-include pse4/pse4.mk
-include pse4/analysis.mk
-include tests/mutants/mutants.mk
