..
   ---------------------------------------------------------------------
   route-002.rst  Whole sign-off from a clean checkout, dense M9
   ---------------------------------------------------------------------

=======================================================
Run route-002: clean checkout, M9 at the dense pitch
=======================================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit ``893d8c9`` with an empty build folder. It rebuilt the kit copy,
the netlist, the layout and the GDS, and ran the whole sign-off command in
both modes at every corner, then the project's own checks. The run took 63
minutes.

The changes since route-001 are M9 at a 6 um pitch, the listed crossings
and unread inputs, the bench's power-on judgement and the banks' check out
of reset. Placement, the tree and routing gave the same figures as
route-001, since the grid change leaves M1 to M7 as they were.

2 Results
=========

The sign-off run passed 28 checks and failed one, as shown below::

    PASS  slack        42 of 42 items passed, 1701 s
    PASS  ir           2 of 2 items passed, 2128 s
    PASS  gatesim      20 of 20 items passed, 2189 s
    PASS  drc          3 of 3 items passed, 2626 s
    PASS  mutants      2 of 2 items passed, 2872 s
    FAIL  design       13 of 14 items passed, 124 s
            fail bench/inside: 18 places where the bench reaches inside the design
    SIGNOFF FAIL pse (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, record

The bench of that commit turned the banks' check off by name inside the
design during the power-on reset. The check now takes the reset in the RTL,
and the bench no longer names anything inside the design (commit
``dbc3c3f``).

The main figures of the run are listed below.

=============================  ==================================
Figure                         Value
=============================  ==================================
Setup slack, func, SS          +45.4 ps
Hold slack, func, FF           +15.8 ps
Setup slack, shift, SS         +821.2 ps
Port register skew             7.0 ps
Static IR drop (worst rail)    1.49%, 10.45 mV
Power at the workload          87.9 mW, 73.4 mW of it in the SRAMs
Placed cells                   73,919
DRC and router violations      0 and 0
Line and branch coverage       99.7% and 98.8%
Mutants caught                 93.3% over all, 80.0% in control
=============================  ==================================

The IR drop fell from 2.13% in route-001 to 1.49% with the denser M9.

.. image:: route-002.png
