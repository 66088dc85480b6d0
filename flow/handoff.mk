# ----------------------------------------------------------------------
# handoff.mk  Hand-off folder of the routed pse block
# ----------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)/pse

# ======================================================================
# Layout and views
# ======================================================================

# Every layout view below is written from FINAL_ODB
HANDOFF_LAYOUT = pse.odb=$(FINAL_ODB) \
                 pse.def=$(FLOW_DIR)/pse.final.def \
                 pse.gds=$(FLOW_DIR)/pse.final.gds \
                 pse.v=$(FLOW_DIR)/pse.final.v \
                 $(foreach corner,$(VIEW_CORNERS),pse.$(corner).spef=$(VIEWS_DIR)/pse.$(corner).spef) \
                 $(foreach view,$(COMMITTED_VIEWS),$(view)=$(VIEWS_DIR)/$(view)) \
                 kit_setup.sh=scripts/kit_setup.sh

# ======================================================================
# Sign-off reports
# ======================================================================

# Timing with extracted parasitics and OCV, and static IR drop, as the
# sign-off command wrote them. The layout flow's own estimates are not
# handed off.
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS FF TT
HANDOFF_RAILS   = VDD VSS

HANDOFF_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach check,setup hold, \
                      timing/$(mode)/$(corner)/$(check).rpt=$(HANDOFF_SIGNOFF)/timing/$(mode)/$(corner)/$(check).rpt))) \
                  $(foreach rail,$(HANDOFF_RAILS),$(foreach file,$(rail).log $(rail).voltage.csv, \
                      ir/$(file)=$(HANDOFF_SIGNOFF)/ir/$(file)))

HANDOFF_NOTE = Liberty views and timing figures on paths through the fakeram_256x64 macros rest on \
               their typical-only abstract view with a 10% derate, and are estimates.

# ======================================================================
# Targets
# ======================================================================

.PHONY: handoff check-handoff-fault

# Collects from the build as it stands and builds nothing but stale
# views. The folder is written again from scratch on every call.
handoff: $(FINAL_ODB) $(FLOW_DIR)/pse.final.def $(FLOW_DIR)/pse.final.gds $(FLOW_DIR)/pse.final.v \
         $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	    --database $(FINAL_ODB) --note "$(strip $(HANDOFF_NOTE))" \
	    $(strip $(HANDOFF_LAYOUT)) $(strip $(HANDOFF_REPORTS))

# The hand-off must stop when the sign-off run is missing
check-handoff-fault:
	rm -rf build/handoff-fault
	mkdir -p build/handoff-fault/signoff
	@if $(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF=build/handoff-fault/signoff \
		HANDOFF_DIR=build/handoff-fault/out > build/handoff-fault/handoff.log 2>&1; then \
		echo "check-handoff-fault: a hand-off without a sign-off run was written"; exit 1; fi
	@grep "^handoff: " build/handoff-fault/handoff.log
	@test ! -e build/handoff-fault/out || { echo "check-handoff-fault: files were copied"; exit 1; }
