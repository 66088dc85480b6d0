..
   ---------------------------------------------------------------------
   release-1.1.rst  Release run of the pse block, version 1.1
   ---------------------------------------------------------------------

============================
Run release-1.1: release 1.1
============================

1 Run
=====

``make release`` ran in a fresh clone of commit ``2a6aa67`` with an empty
build folder and an empty home folder, on 15 cores, and took 89 minutes.
It rebuilt the 1.0 block from the kit copy to its views, ran the whole
sign-off of 1.0 with ``--release`` and the project's checks on its layout,
then built the 1.1 ECO on the routed 1.0 database, its views and timing,
ran the whole sign-off of 1.1 with ``--release`` and the project's checks
on the changed layout and the patched sources, and wrote the 1.1 hand-off
after its fault check. The 1.1 figures had been recorded before by
``make eco1-signoff SIGNOFF_FLAGS=--record`` on a build of the same
layout, and the 1.0 figures by run release-1.0. The release's manifest is
``runs/release-1.1.manifest.txt``.

2 Sign-off
==========

Both configurations passed every check under the release bars::

    PASS  slack        42 of 42 items passed, 627 s
    PASS  gatesim      20 of 20 items passed, 952 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  drc          3 of 3 items passed, 1190 s
    PASS  mutants      2 of 2 items passed, 1326 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pse: 31 passed; not applicable: frozen, antenna, levels

    PASS  frozen       7 of 7 items passed, 196 s
    PASS  slack        42 of 42 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  bench        15 of 15 items passed, 539 s
    PASS  rtl          7 of 7 items passed, 883 s
    PASS  gatesim      22 of 22 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  drc          3 of 3 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1336 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pse_eco1: 32 passed; not applicable: antenna, levels

In the 1.1 run ``frozen`` applies and passes, and ``goals`` holds the
four goals of the ECO besides the eight of the locked limits. The
project's own checks passed on both layouts::

    check_layout: 18 checks, 0 failed          (1.0, then 1.1)
    clock_report: PASS                         (1.0, then 1.1)
    20 passed, 0 failed                        (scan shift through every chain)
    19 passed, 1 failed                        (the same on a chain one flop short: found)
    1 passed, 0 failed                         (reset run in four states, 1.0 and patched RTL)
    unit: 14 passed, 0 failed                  (unit tests on the patched RTL)
    handoff: SIGNOFF PASS pse_eco1, release: 32 passed; not applicable: antenna, levels

The clock check's own fault and the four-state reset run's fault failed
as they should. The make target ended with status 0.

3 Figures
=========

The main figures of both configurations are listed below.

=================================  ===========================  ===========================
Figure                             1.1                          1.0
=================================  ===========================  ===========================
Setup slack, func, SS              +42.9 ps                     +42.9 ps
Hold slack, func and shift, FF     +4.6 ps                      +4.6 ps
Setup slack, shift, SS             +794.5 ps                    +819.2 ps
Static IR drop                     VDD 0.85%, VSS 1.48%         VDD 0.85%, VSS 1.48%
Power at the workload              87.27 mW                     87.26 mW
Placed cells                       60,335 (8,940.3 um2)         60,311 (8,937.8 um2)
Wire length                        747,690 um                   747,235 um
Line and branch coverage           99.7% and 99.3%              99.7% and 98.8%
Mutants caught                     96.7%, 85.0% in control      96.7%, 85.0% in control
ECO goals                          25 added, 1 removed, 0       not applicable
                                   moved, 72 nets rerouted
=================================  ===========================  ===========================

4 Reproduction
==============

The clean build gave the 1.0 DEF ``0b8e6090...`` of the 1.0 manifest and
the reproducible 1.0 GDS ``65d19e40...`` (run gds-001). Its 1.1 database,
DEF and GDS (``9bbd9fd6...``, ``21ddd6d9...`` and ``63338d69...``) equal
those of the build on which the 1.1 figures were recorded.

5 Not run or open
=================

Nothing that the sign-off command checks is open in either configuration.
What the block does not check, or bases on an estimate, is listed in the
integration notes (sections 10 and 11) and in the README.
