# ----------------------------------------------------------------------
# tools.mk  Tool commands and options of the pse build
# ----------------------------------------------------------------------

# ======================================================================
# Programs
# ======================================================================

GATESYN = gatesyn
LAYPNR  = laypnr
POPPY   = poppy
EQCHECK = eqcheck

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_COMMAND = $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) \
                $(SYNTH_DIR)/sources.f $(SLOW_LIBS)

# ======================================================================
# Equivalence
# ======================================================================

# The reference is the RTL without its scan outputs, which the scan
# stitching takes over
EQUIV_REFERENCE   = $(GATESYN) ref --top pse --threads $(THREADS) \
                    $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
                    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
                    -f $(SYNTH_DIR)/sources.f

EQUIV_TOOL_FILES = tools/eqcheck.yaml.in tools/eqcheck_job.py
EQUIV_WALL_S   = 3600
EQUIV_JOB      = python3 tools/eqcheck_job.py $(EQUIV_DIR) $(EQUIV_NETLIST) \
                 $(SYNTH_DIR)/stages $(EQUIV_WALL_S) $(THREADS) $(SLOW_LIBS)
EQUIV_RUN      = { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
                   grep -h "Verdict" run.log; exit $$status; }

# ======================================================================
# Logic difference of an ECO
# ======================================================================

# Registers paired by name between the 1.0 and the patched netlist
LOGIC_DIFF = python3 tools/logic_diff.py

# ======================================================================
# Mutant proofs
# ======================================================================

# One unit against a mutant of it, from reset
MUTANT_PROOF = python3 tools/mutant_proof.py
