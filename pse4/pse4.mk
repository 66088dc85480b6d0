# ----------------------------------------------------------------------
# pse4.mk  Four-lane derivative pse4
# ----------------------------------------------------------------------

# The sources of pse4 are the 1.1 sources with the patches of pse4 on
# top, copied under build/pse4/src. Its layout runs the 1.0 rules in a
# build folder of its own.
PSE4_DIR     = build/pse4
PSE4_SRC     = $(PSE4_DIR)/src
PSE4_DESIGN  = pse4/design.json
PSE4_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard pse4/pse4-*.patch))
PSE4_SDC_DIR = $(PSE4_DIR)/constraints

.PHONY: pse4-sources pse4-constraints pse4-synth

# ======================================================================
# Patched sources
# ======================================================================

pse4-sources:
	@scripts/stamped.sh $(PSE4_SRC).sha256 $(PSE4_SRC)/design.json \
	    "$(PSE4_PATCHES) $(PSE4_DESIGN) $$(git ls-files $(ECO1_COPIED) 2>/dev/null || find $(ECO1_COPIED) -type f)" \
	    bash flow_eco1/sources.sh $(PSE4_SRC) $(PSE4_DESIGN) "$(ECO1_COPIED)" $(PSE4_PATCHES)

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
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(PSE4_DESIGN) SYNTH_DIR=$(PSE4_DIR)/synth \
	    SYNTH_SDC=$(PSE4_SDC_DIR)/func.sdc
