..
   ---------------------------------------------------------------------
   rebuild-001.rst  Releases 1.0 and 1.1 rebuilt beside pse4
   ---------------------------------------------------------------------

==================================================
Run rebuild-001: releases 1.0 and 1.1 rebuilt
==================================================

1 Run
=====

The layout rules of 1.0 take variables for ``pse4`` since commit
``2985a22``, and the repository holds the sources, flow and sign-off
configuration of ``pse4`` beside those of the releases. To show that 1.0
and 1.1 are unchanged by this, a fresh clone of commit ``89e85f3`` was
built with ``make eco1`` in an empty build folder, which builds 1.0 to its
final layout and then the 1.1 ECO on it (4 minutes, 8 threads). The final
DEF, netlist and GDS of each were compared with the manifests of the two
releases (``runs/release-1.0.manifest.txt`` and
``runs/release-1.1.manifest.txt``).

2 Checksums
===========

The SHA-256 checksums are listed below, shortened to their first eight
digits.

=======  ===========  ==================  ==================  ==========
Release  File         Manifest            Rebuilt             Result
=======  ===========  ==================  ==================  ==========
1.0      ``pse.def``  ``0b8e6090``        ``0b8e6090``        equal
1.0      ``pse.v``    ``c58a0c18``        ``c58a0c18``        equal
1.0      ``pse.gds``  ``080a92fc``        ``65d19e40``        see below
1.1      ``pse.def``  ``21ddd6d9``        ``21ddd6d9``        equal
1.1      ``pse.v``    ``7d625e37``        ``7d625e37``        equal
1.1      ``pse.gds``  ``63338d69``        ``63338d69``        equal
=======  ===========  ==================  ==================  ==========

The files compared are ``build/flow/pse.final.def``, ``pse.final.v`` and
``pse.final.gds`` for 1.0, and the same names under ``build/eco1`` for
1.1. The 1.0 GDS of the manifest carried the time of its build and cannot
be made again. ``65d19e40`` is the GDS that the same database has given
since run gds-001, every time. Every other file came out bit for bit.

3 Not run
=========

Only the layouts were rebuilt. The sign-off runs of 1.0 and 1.1 were not
repeated, since their inputs are the files above and the unchanged
configurations ``signoff/pse.toml`` and ``signoff/pse_eco1.toml``.
