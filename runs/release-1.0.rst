..
   ---------------------------------------------------------------------
   release-1.0.rst  Release run of the pse block, version 1.0
   ---------------------------------------------------------------------

============================
Run release-1.0: release 1.0
============================

1 Run
=====

``make release`` ran in a fresh clone of commit ``b675f41`` with an empty
build folder and an empty home folder, on 15 cores, and took 39 minutes.
It rebuilt the kit copy, the netlist, the layout with its ECO stage, the
routed timing and the views, ran the whole sign-off command with
``--release``, the project's own checks, the hand-off fault check and
``make handoff``. The figures had been recorded just before by
``make record`` on a build of the same layout (commit ``81484fd``, whose
final DEF has the same SHA-256), and the release run's ``record`` check
found all 22 of them within 2% of the record. The release's manifest is
``runs/release-1.0.manifest.txt``.

2 Sign-off
==========

The sign-off command passed every check under its release bars::

    PASS  slack        42 of 42 items passed, 292 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  gatesim      20 of 20 items passed, 865 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1129 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pse: 31 passed; not applicable: frozen, antenna, levels

The three checks that do not apply are ``frozen`` (no ECO of a frozen
design), ``antenna`` (the kit has no antenna rules) and ``levels`` (one
flat block).

The project's own checks passed with it::

    check_layout: 18 checks, 0 failed
    clock_report: PASS
    20 passed, 0 failed                (scan shift through every chain)
    19 passed, 1 failed                (the same on a chain one flop short: found)
    withdrawn: PASS, no fakeram_256x128 reference in the kit copy, build or flow settings
    1 passed, 0 failed                 (reset run in four states)
    handoff: SIGNOFF PASS pse, release: 31 passed; not applicable: frozen, antenna, levels

The clock check's own fault (a register cut off its clock) failed it as
it should. The fault check of the four-state reset run
(``check-reset-states-fault``) came in commit ``7a3fce0``, after the
release commit, and was run there on its own: the run failed on the
decision output left without reset, as it should.

3 Figures
=========

The main figures of the run are listed below.

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup slack, func, SS              +42.9 ps
Hold slack, func and shift, FF     +4.6 ps
Hold slack, func, SS               +16.0 ps
Setup slack, shift, SS             +819.2 ps
Static IR drop                     VDD 5.96 mV (0.85%), VSS 10.39 mV (1.48%)
Power at the workload              87.3 mW, 73.4 mW of it in the SRAMs
Placed cells                       60,311 (8,937.8 um2 of cells)
Hold cells                         2,682
Wire length                        747,235 um
Port registers off their mean      13.0 ps at SS, 9.3 ps at FF
Clock insertion, clk, mean         264.2 ps SS, 151.9 ps FF, 192.5 ps TT
Line and branch coverage           99.7% and 98.8%
Mutants caught                     96.7% over all, 85.0% in control
=================================  ======================================

On the release build ``make ir-final`` gave the drop with each SRAM at
1.5 mW alone (VDD 0.31%, VSS 0.59%, 40.9 mW), and with the SRAMs as
sign-off counts them (VDD 0.76%, VSS 1.49%, against sign-off's 0.85% and
1.48%). ``make hold-report`` gave the 2,682 hold cells of run route-004.

The layout is that of run route-004, whose picture stands in the README.

4 Not run or open
=================

Nothing the sign-off command checks is open. What the block does not
check, or bases on an estimate, is listed in the integration notes
(section 10). The GDS holds the time of its merge, so a later
``make final`` on the same database writes a GDS with another checksum
than the manifest's.
