..
   ---------------------------------------------------------------------
   route-003.rst  Whole sign-off from a clean checkout, passed
   ---------------------------------------------------------------------

=========================================
Run route-003: sign-off passed
=========================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit ``1e1c80a`` with an empty build folder, and took 57 minutes. The
only change from route-002 that reaches the results is the bench, which no
longer names anything inside the design. The layout is the same as in
route-002. ``runs/signoff.csv`` holds the figures that the run recorded.

2 Results
=========

Every check of the sign-off command passed in both modes at every corner::

    PASS  slack        42 of 42 items passed, 694 s
    PASS  ir           2 of 2 items passed, 1748 s
    PASS  gatesim      20 of 20 items passed, 1977 s
    PASS  drc          3 of 3 items passed, 2703 s
    PASS  mutants      2 of 2 items passed, 2892 s
    SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed as well: the layout check (18 items), the
port register skew (``clock_report: PASS``, 7.0 ps at most off the mean),
the scan shift test of the final netlist (20 chains), the same test on a
chain one flop short (found), the withdrawn-view check and the reset run
in four states.

The figures are those of route-002: setup slack +45.4 ps at SS and hold
slack +15.8 ps at FF in the functional mode, IR drop 1.49% (10.45 mV),
87.9 mW at the workload, 73,919 placed cells, line and branch coverage of
99.7% and 98.8%, and 93.3% of the mutants caught (80.0% in control logic).
``make views`` wrote the hand-off views from the database of route-002, whose
layout is the same, with
setup slack +34.0 ps at the slow corner and hold slack +5.6 ps at the fast
one in the layout's own timing sessions.
