..
   ---------------------------------------------------------------------
   release-2.0.rst  Release run of the pse block, version 2.0
   ---------------------------------------------------------------------

============================
Run release-2.0: release 2.0
============================

1 Run
=====

``make release`` ran in a fresh clone of commit ``5dd5301`` with an empty
build folder and an empty home folder, on 15 cores, and took
113 minutes. It rebuilt the 1.0 block, the 1.1 ECO on it and
``pse4`` from the kit copy to their views, the 1.x chain beside ``pse4``,
and ran the three sign-off runs with ``--release``, two at a time with 4
jobs each (``pse4`` and 1.0 first, then 1.1), each followed by the
project's checks on its layout. It then compared the rebuilt 1.0 and 1.1
layouts with their committed manifests, merged the ``pse4`` database twice,
and wrote the hand-off folders of 1.1 and 2.0. The figures of every level
had been recorded before, 1.0 and 1.1 by their releases and ``pse4`` by
run pse4-route-002 on the same layout.

The clone stood outside the project's working folder, where no locked
limits lie beside it, so the ``lock`` check had nothing to compare and was
not applicable in all three runs. The committed limits, which the runs
read, were compared with the locked ones in the working checkout of the
same commit (``signoff run CONFIG --only lock`` for each configuration)::

    PASS  lock         3 of 3 items passed, 0 s      (pse)
    PASS  lock         2 of 2 items passed, 0 s      (pse_eco1)
    PASS  lock         3 of 3 items passed, 0 s      (pse4)

2 Sign-off
==========

The three runs ended::

    SIGNOFF PASS pse: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS pse4: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS pse_eco1: 31 passed; not applicable: lock, antenna, levels

In the ``pse4`` run ``rebuilt`` compared the six committed views of
``views_pse4/`` with the built ones, ``goals`` held the die area of
42,498.6 um2 within 42,480 to 42,520 um2 among its nine goals, and
``record`` found all 24 recorded figures within their bounds::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  gatesim      24 of 24 items passed, 3086 s
    PASS  drc          3 of 3 items passed, 3354 s
    PASS  mutants      2 of 2 items passed, 3510 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

The main figures of ``pse4`` are listed below. They equal those of run
pse4-route-002, whose layout this is.

====================================  ======================  ===============
Figure                                ``pse4``                Limit
====================================  ======================  ===============
Setup, func, SS                       +64.4 ps                met
Hold, func, FF                        +3.9 ps                 met
Hold, shift, FF                       +4.8 ps                 met
DRC and router violations             0 and 0                 0
Static IR drop, VDD and VSS           0.82% and 1.42%         2%
Power at the workload                 90.6 mW                 none
Port registers off their mean         14.9 ps (sign-off),     30 ps
                                      10.6 ps (clock report)
``symbol_rate_milli``                 2,000                   1,992
``branch_rate_milli``                 1,769                   reported
``search_rate_milli``                 345                     reported
Lines and branches covered            99.7% and 99.4%         90%
Mutants caught, all and control       96.7% and 90.0%         85% and 70%
Die area                              42,498.6 um2            42,480 to 42,520
====================================  ======================  ===============

3 Project checks
================

The project's checks passed on the three layouts, and each fault case
failed as it should::

    check_layout: 18 checks, 0 failed          (1.0, pse4, 1.1)
    clock_report: PASS                         (1.0, pse4, 1.1)
    20 passed, 0 failed                        (scan shift, 1.0 and 1.1)
    22 passed, 0 failed                        (scan shift, pse4)
    19 passed, 1 failed / 21 passed, 1 failed  (a chain one flop short: found)
    1 passed, 0 failed                         (four-state reset run, each level)
    unit: 20 passed, 0 failed                  (unit tests on the 1.1 sources)
    handoff: SIGNOFF PASS pse_eco1, release: 31 passed; not applicable: lock, antenna, levels
    handoff: SIGNOFF PASS pse4, release: 30 passed; not applicable: lock, frozen, antenna, levels

4 Checksums
===========

The rebuilt 1.0 and 1.1 layouts equal their committed manifests
(``make check-release-manifests``), the 1.0 GDS against the checksum of
run gds-001 that stands in for the time-stamped one of the manifest::

    equal    pse.def  0b8e6090 built, 0b8e6090 expected  build/flow/pse.final.def
    equal    pse.v    c58a0c18 built, c58a0c18 expected  build/flow/pse.final.v
    equal    pse.gds  65d19e40 built, 65d19e40 expected  build/flow/pse.final.gds  (in place of 080a92fc: ...)
    release_checksums: release-1.0.manifest.txt, 3 files, PASS
    equal    pse.def  21ddd6d9 built, 21ddd6d9 expected  build/eco1/pse.final.def
    equal    pse.v    7d625e37 built, 7d625e37 expected  build/eco1/pse.final.v
    equal    pse.gds  63338d69 built, 63338d69 expected  build/eco1/pse.final.gds
    release_checksums: release-1.1.manifest.txt, 3 files, PASS
    DIFFERS  pse.v    4e0afa4c built, c58a0c18 expected  build/release-fault/pse.v

Two merges of the ``pse4`` database gave one GDS (``make
pse4-gds-twice``), and a changed byte was found in its fault case::

    0cbb9de04358ae4f3d0c6a6ea49a35baf68f8197dd5778dd3f3d49005133b755  build/pse4/flow/gds-twice/pse.1.gds
    0cbb9de04358ae4f3d0c6a6ea49a35baf68f8197dd5778dd3f3d49005133b755  build/pse4/flow/gds-twice/pse.2.gds
    gds-twice: PASS, both merges give one GDS

The main files of the 2.0 hand-off folder are listed below. The whole list
is ``runs/release-2.0.manifest.txt``.

===================  ====================================================================
File                 SHA-256
===================  ====================================================================
``pse.odb``          ``12eaa97bc61465dfa1bbd384d206a9f8752d9a114207f3a95cb1df957cd81f10``
``pse.def``          ``1825c31236d1a8c6a6e4d15d397a58cafabba224ace8505e639ad8dce30b305f``
``pse.gds``          ``0cbb9de04358ae4f3d0c6a6ea49a35baf68f8197dd5778dd3f3d49005133b755``
``pse.v``            ``ae740d21194b5e8065a2b6c6a254df12adb9a7c70809b9fcc664f524c4a72208``
``pse.lef``          ``0a63c84f89f270480d1c9fc585f823564d10586241b694f039f070df307257d8``
``pse.slow.lib``     ``a337d947757231107d154baaccf576a5ced4dad16d12cf900d27653f901d1376``
``pse.fast.lib``     ``b9f2ae04690c03bcd5c2ddb5fa633d775876fb6057fdcc8f06de9707ea3f434c``
``pse.typical.lib``  ``18fb4ad176204af0ecbc429167cdf3bc33b2d5457901093f48348aaaac98984e``
===================  ====================================================================

5 Not run or open
=================

* ``lock`` was not applicable in the clean clone, as said in section 1.
* The decide patch of run pse4-route-003 is not in the release, and the
  rate with a decide every eight branches stays at 1,769.
* The surviving mutants (three of ``pse4``, four of 1.0) are judged by
  reasoning only (run mutants-001).
* Timing, power and IR through the SRAMs are estimates on their abstract
  and typical-only views, and fill, crosstalk, dynamic IR and
  electromigration were not analysed.
