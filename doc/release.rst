..
   ---------------------------------------------------------------------
   release.rst  Release contents and build of the pse block
   ---------------------------------------------------------------------

==========================================
Hitching-PSE release
==========================================

1 Contents
==========

A release of the ``pse`` block is the folder ``build/handoff/``. Every
layout view in it is written from one routed database, and its timing
and IR reports come from the sign-off run that judged that database. The
files are listed below.

=================================  ===================================================
File                               Description
=================================  ===================================================
``pse.odb``                        Routed database, from which the other layout views
                                   are written and on which ECOs are made
``pse.def``                        Final DEF, with the keep-out obstructions
``pse.gds``                        Merged layout with the pins on drawn metal. The
                                   SRAM cells are empty.
``pse.v``                          Final netlist with the scan chains stitched
``pse.CORNER.spef``                Parasitics of each extraction corner (``slow``,
                                   ``fast``, ``typical``)
``pse.lef``                        Abstract with the pins and the obstructions of every
                                   layer, which leave the monitor keep-out free
``pse.CORNER.lib``                 Timing model at SS, FF and TT, each written in a
                                   timing session of its own corner
``pse.MODE.sdc``                   Constraints of each mode (``func``, ``shift``), as
                                   timed for the views
``kit_setup.sh``                   Kit setup script, which removes the withdrawn
                                   ``fakeram_256x128`` views
``timing/MODE/CORNER/setup.rpt``   Sign-off setup report of each mode at SS, FF and
                                   TT, with extracted parasitics and 5% OCV
``timing/MODE/CORNER/hold.rpt``    Sign-off hold report, likewise
``ir/RAIL.log``                    Sign-off static IR drop of each rail (``VDD``,
                                   ``VSS``)
``ir/RAIL.voltage.csv``            Voltage at every supply pin of the rail
``manifest.txt``                   Size and SHA-256 of every file, the commit and the
                                   sign-off verdict
=================================  ===================================================

The LEF, Liberty and SDC files are also committed under ``views/``. The
sign-off run compares them with the built ones, so a committed view
that no longer matches the layout fails it. The layout flow's own timing
and IR estimates are not part of the release.

2 Build
=======

A release is built from a clean checkout with::

    make release

This runs ``make signoff`` with the release bars of the sign-off command
(``--release``, under which no item may stay open and the main figures
must lie within 2% of the committed record ``runs/signoff.csv``). It then
checks that the hand-off stops without a sign-off run
(``make check-handoff-fault``), writes ``build/handoff/`` and copies its
manifest to ``runs/release.manifest.txt``. A failed sign-off run or
project check fails the target, but the folder is still written because
its manifest carries the verdict.

The sign-off command records figures only in a run of its own. After a
change that moves them, ``make record`` runs the whole sign-off with
``--record``, and ``runs/signoff.csv`` is committed before the release
run.

``make handoff`` writes the folder alone from the build as it stands. It
remakes views that are older than the database and nothing else. It
fails when a file is missing or empty, when the run's ``report.json``
is missing or can't be read, or when the final DEF differs from the one
that the run read. The GDS is held to the run in the same way where
``report.json`` lists it. The variables below select the inputs.

===================  ==================================  ==================================
Variable             Default                             Meaning
===================  ==================================  ==================================
``FINAL_ODB``        ``build/flow/results/asap7/pse/``   Routed database of the release, as
                     ``eco/6_final.odb``                 the ECO stage wrote it
``SIGNOFF_OUT``      ``build/signoff``                   Folder of the sign-off runs
``HANDOFF_SIGNOFF``  ``$(SIGNOFF_OUT)/pse``              Run whose reports are handed off
``HANDOFF_DIR``      ``build/handoff``                   Hand-off folder
===================  ==================================  ==================================

After a new final layout the committed views are renewed with
``make views-commit``, which builds the views and copies them over
``views/`` for a commit of their own.

Release 1.0 was built by ``make release`` from a clean checkout of commit
``b675f41`` (run release-1.0), and passed: ``SIGNOFF PASS pse, release:
31 passed; not applicable: frozen, antenna, levels``.

3 Manifest
==========

The manifest is ``manifest.txt`` in the hand-off folder, written by
``scripts/handoff_manifest.py``. Its head gives the commit and whether
the working tree was clean, the database, the sign-off run's folder and
the time its ``report.json`` was written, the verdict with the checks
that passed, failed or were not run, the setup, hold and IR figures, and
a note on the SRAM estimates. The verdict line is formed from
``report.json``. A table of every file follows with its size in bytes,
its SHA-256 and its path in the folder.

4 Checksums
===========

The checksums of release 1.0 are in the manifest committed at
``runs/release.manifest.txt``, which names commit ``b675f41``, the
sign-off run's verdict and the size and SHA-256 of each of the 30 files.
The main ones are listed below.

===================  ====================================================================
File                 SHA-256
===================  ====================================================================
``pse.odb``          ``eecfe608a49a08b84418fccfc3e4fbe229a6be009f2b530a073307cf08af1cc3``
``pse.def``          ``0b8e6090d9d1da451859adccb818cadc8710bec27244eecf0acc4bdfa17f85ca``
``pse.gds``          ``080a92fc88a9b2837c6e2531dabfc0363b96783b04c612bc6973b7b67c81d229``
``pse.v``            ``c58a0c18550a683716ba3c170f639fefd867632ab5e4b998a7ec774aeb0c9ef2``
``pse.lef``          ``ccaf0d8f9ee39eabefc1925e6227b4be305ef59897ba981613b54d712d5fd404``
``pse.slow.lib``     ``a33bc662d2146b1cd900618a8dab511c75c7f3b1a5f4c49728703ddb71a3a953``
``pse.fast.lib``     ``82874e783fa38ea8db157e81948d7a6960222f17dbeaeb9a93131d71f020be2c``
``pse.typical.lib``  ``f3bc88eee3510e11f6ce73eba749b7dfffcd1dc09ff3a669b9527a4161ee1d21``
===================  ====================================================================

5 Known limits
==============

The ``fakeram_256x64`` macro has an abstract LEF and a typical-only
Liberty view, which every corner uses with a 10% derate. Liberty arcs and
timing figures on paths through the SRAMs are therefore estimates, and
the manifest and the Liberty headers say so. The SRAM cells in the GDS
are empty, so the chip merge takes their layout from the memory release.

ASAP7 has one set of extraction rules. The three SPEF files therefore
hold the same parasitics, apart from rounding in the last digit.

The Liberty models are written in the ``func`` mode alone. They leave out
the exceptions given with ``-to`` (the false paths to ``scan_out`` and
the bounds between ``clk`` and ``pclk``), so those paths are timed
without them and can read too tight.

The SDC files come from the SS session. Their port delays count from a
register clock pin near the mean clock arrival (``-reference_pin``),
which another corner can choose differently.

Every ``make final`` merges the GDS again, and the GDS holds the time it
was written, so its checksum changes with each call even from the same
database. ``make handoff`` should therefore follow the sign-off run with
no layout step in between.

The IR results hold only for feeds at the bump sites given in the
integration notes (section 7).
