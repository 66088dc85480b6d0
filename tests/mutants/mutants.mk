# ----------------------------------------------------------------------
# mutants.mk  Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------

MUTANT_TABLE   = tests/mutants/mutants.csv
MUTANT_DIR     = build/mutants
MUTANT_THREADS = 4
MUTANT_WALL_S  = 600

# The core reset leaves its synchronizer low for at least two clock edges
MUTANT_RESET_CYCLES = 2

MUTANT_RUN = python3 tests/mutants/run.py $(MUTANT_TABLE)

.PHONY: mutant-proofs mutant-proofs-fault mutant-proofs-control mutant-proofs-context mutant-tests

# pse4's sources are patched copies, and the proofs read them
mutant-proofs: kit pse4-sources
	$(MUTANT_RUN) proof $(MUTANT_DIR) $(MUTANT_RESET_CYCLES) $(MUTANT_WALL_S) $(MUTANT_THREADS) \
	    "$(MUTANT_PROOF)" $(SLOW_LIBS)

# A mutant that the bench catches has to come out not equivalent
mutant-proofs-fault: kit pse4-sources
	$(MUTANT_RUN) fault $(MUTANT_DIR) $(MUTANT_RESET_CYCLES) $(MUTANT_WALL_S) $(MUTANT_THREADS) \
	    "$(MUTANT_PROOF)" $(SLOW_LIBS)

# Rows that change nothing have to be proved
mutant-proofs-control: kit pse4-sources
	$(MUTANT_RUN) control $(MUTANT_DIR) $(MUTANT_RESET_CYCLES) $(MUTANT_WALL_S) $(MUTANT_THREADS) \
	    "$(MUTANT_PROOF)" $(SLOW_LIBS)

# Mutants inside a scope that gives the reset of the driving units
mutant-proofs-context: kit pse4-sources
	$(MUTANT_RUN) context $(MUTANT_DIR) $(MUTANT_RESET_CYCLES) $(MUTANT_WALL_S) $(MUTANT_THREADS) \
	    "$(MUTANT_PROOF)" $(SLOW_LIBS)

# Each unit test passes on the sources and fails on its mutant, in both
# simulators
mutant-tests: kit pse4-sources
	$(MUTANT_RUN) tests $(MUTANT_DIR)
