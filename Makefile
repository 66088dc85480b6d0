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

.PHONY: ci ci-1.x ci-function ci-early ci-pse4 ci-mutants

# Function checks on the sources, the flow through placement, its netlist
# proved against the RTL, the early constraint run and the layout targets
# of 1.0, then of 1.1 the function checks and the early run on the placed
# 1.0 block, whose constraints it keeps, then of pse4 the function checks,
# synthesis, the flow through placement and the clock tree, the proof of
# the placed netlist, the early run on the placed DEF and the layout
# targets, and last the unit tests and proof checks of the mutants
# The chains go side by side once the kit and pse4's sources stand, each
# one step at a time, because its steps share files that make does not
# see
CI_JOBS = 4

ci: kit pse4-sources
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=recurse ci-function ci-1.x ci-pse4 ci-mutants

ci-1.x:
	$(MAKE) --no-print-directory -j 1 place equivalence ci-early check-layout ci-eco1

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

ci-early: place
	$(SIGNOFF) --early build/flow/pse.placed.def --out $(SIGNOFF_OUT)/early

ci-pse4: pse4-synth
	$(MAKE) --no-print-directory -j 1 pse4-sources-fault pse4-drt-gate-fault spef-unstamp-fault pse4-sram-unit \
	    pse4-sram-unit-fault pse4-duty-fault
	@$(PSE4_SOURCES_CHECK)
	signoff run $(PSE4_CONFIG) -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/pse4-function
	$(MAKE) --no-print-directory -j 1 pse4-equivalence pse4-early pse4-check-layout pse4-cts-gates
	@$(PSE4_SOURCES_CHECK)

# The surviving mutants' own proofs are left out: each comes out not
# equivalent, as run mutants-001 records
ci-mutants:
	$(MAKE) --no-print-directory -j 1 mutant-tests mutant-proofs-fault mutant-proofs-control \
	    mutant-proofs-induction mutant-proofs-induction-fault

# ======================================================================
# Levels
# ======================================================================

include flow/handoff.mk
-include flow_eco1/eco1.mk
-include pse4/pse4.mk
-include pse4/analysis.mk
-include pse4/power.mk
-include pse4/margin.mk
-include tests/mutants/mutants.mk
-include tests/duty/duty.mk
-include tests/unit/sram_gates.mk

# ======================================================================
# Sign-off of every level
# ======================================================================

# Release 1.0, its 1.1 ECO and pse4 are rebuilt from the checkout, each
# judged by its own sign-off run and the project's checks on its layout.
# The layouts are built first, the 1.0 block and its ECO beside pse4,
# each with VIEW_JOBS view and TIMING_JOBS timing sessions side by side.
# The runs then go side by side, SIGNOFF_LEVELS at a time, with
# SIGNOFF_JOBS jobs each for 1.0 and 1.1 and PSE4_SIGNOFF_JOBS for pse4.
# pse4, the longest, starts first. Its run alone peaked at 19 GB with 4
# jobs, so two levels at a time leave room on a machine of 47 GB.
SIGNOFF_LEVELS = 2

.PHONY: signoff signoff-build signoff-build-1.x signoff-build-pse4 release record

signoff: signoff-build
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_LEVELS) --output-sync=recurse \
	    pse4-signoff-run signoff-1.0-run eco1-signoff-run || status=1; \
	exit $$status

# Each chain runs one step at a time, because its steps share files that
# make does not see
signoff-build: kit
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse signoff-build-1.x signoff-build-pse4

signoff-build-1.x:
	$(MAKE) --no-print-directory -j 1 $(SIGNOFF_BUILD_1.0) $(SIGNOFF_BUILD_1.1)

signoff-build-pse4:
	$(MAKE) --no-print-directory -j 1 $(SIGNOFF_BUILD_PSE4)

# A run with --record rewrites runs/signoff.csv as it ends, so the levels
# are recorded one after another
record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record SIGNOFF_LEVELS=1

# ======================================================================
# Release of the current level
# ======================================================================

# The sign-off of every level with the release bars, then releases 2.0
# and 2.1 built again in their own folders, the rebuilt 1.0, 1.1, 2.0 and 2.1 layouts
# against their committed manifests, the pse4 GDS merged twice and the
# fault cases of these checks, then the hand-off folders of 1.1 and of
# pse4's current release. Both are written even after a failed run,
# because their manifests carry the verdict. The manifest of the current
# release is copied to runs/, and the earlier ones stay as committed.
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory pse4-final PSE4_RELEASE=2.0 || status=1; \
	$(MAKE) --no-print-directory pse4-final PSE4_RELEASE=2.1 || status=1; \
	$(MAKE) --no-print-directory -k check-release-manifests check-release-manifests-fault \
	    pse4-gds-twice pse4-gds-twice-fault pse4-sources-fault spef-unstamp-fault pse4-drt-gate-fault \
	    pse4-sram-gates-fault-run || status=1; \
	$(MAKE) --no-print-directory $(ECO1_VARS) check-handoff-fault handoff || exit 1; \
	$(MAKE) --no-print-directory pse4-handoff || exit 1; \
	cp $(PSE4_HANDOFF_DIR)/manifest.txt runs/release-$(PSE4_RELEASE).manifest.txt; \
	exit $$status

# ======================================================================
# Rebuilt releases against their manifests
# ======================================================================

# The final DEF, netlist and GDS of 1.0, 1.1, 2.0 and 2.1 on the build as
# it stands; 2.0 and 2.1 are built by make pse4-final PSE4_RELEASE=2.0 and
# PSE4_RELEASE=2.1. The GDS of the 1.0 manifest held the time of its merge and
# can't be made again, so the checksum that its database has given since
# run gds-001 stands in for it.
RELEASE_CHECKSUMS = python3 scripts/release_checksums.py
RELEASE_1.0_GDS   = 65d19e40e179e63fe10c63758be9d79195f58b4653c95b3c9a89529bd196153c
RELEASE_FAULT_DIR = build/release-fault
RELEASE_2.0_DIR   = build/pse4-2.0/flow
RELEASE_2.1_DIR   = build/pse4-2.1/flow

.PHONY: check-release-manifests check-release-manifests-fault

check-release-manifests:
	@status=0; \
	$(RELEASE_CHECKSUMS) runs/release-1.0.manifest.txt \
	    --instead pse.gds=$(RELEASE_1.0_GDS) "the GDS without merge times, run gds-001" \
	    pse.def=$(FLOW_DIR)/pse.final.def pse.v=$(FLOW_DIR)/pse.final.v pse.gds=$(FLOW_DIR)/pse.final.gds \
	    || status=1; \
	$(RELEASE_CHECKSUMS) runs/release-1.1.manifest.txt \
	    pse.def=$(ECO1_DIR)/pse.final.def pse.v=$(ECO1_DIR)/pse.final.v pse.gds=$(ECO1_DIR)/pse.final.gds \
	    || status=1; \
	$(RELEASE_CHECKSUMS) runs/release-2.0.manifest.txt \
	    pse.def=$(RELEASE_2.0_DIR)/pse.final.def pse.v=$(RELEASE_2.0_DIR)/pse.final.v \
	    pse.gds=$(RELEASE_2.0_DIR)/pse.final.gds || status=1; \
	$(RELEASE_CHECKSUMS) runs/release-2.1.manifest.txt \
	    pse.def=$(RELEASE_2.1_DIR)/pse.final.def pse.v=$(RELEASE_2.1_DIR)/pse.final.v \
	    pse.gds=$(RELEASE_2.1_DIR)/pse.final.gds || status=1; \
	exit $$status

# The check must fail on a 1.0 netlist with one line added
check-release-manifests-fault:
	@test -s $(FLOW_DIR)/pse.final.v || { echo "check-release-manifests-fault: no $(FLOW_DIR)/pse.final.v"; exit 1; }
	mkdir -p $(RELEASE_FAULT_DIR)
	cp $(FLOW_DIR)/pse.final.v $(RELEASE_FAULT_DIR)/pse.v
	echo "// added line" >> $(RELEASE_FAULT_DIR)/pse.v
	@if $(RELEASE_CHECKSUMS) runs/release-1.0.manifest.txt pse.v=$(RELEASE_FAULT_DIR)/pse.v \
	    > $(RELEASE_FAULT_DIR)/checksums.log 2>&1; then \
	    echo "check-release-manifests-fault: the changed netlist was not found"; exit 1; fi
	@grep "^DIFFERS" $(RELEASE_FAULT_DIR)/checksums.log
