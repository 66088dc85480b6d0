..
   ---------------------------------------------------------------------
   ci-001.rst  Continuous integration of every level
   ---------------------------------------------------------------------

================================================================
Run ci-001: early runs and placement checks in CI for each level
================================================================

1 Run
=====

Until this run, ``make ci`` placed only the 1.0 block ``pse``, proved
its placed netlist and ran ``signoff run --early`` on its placed DEF.
For ``pse_eco1`` and for ``pse4`` it stopped at ``--only
lock,design,bench``, so the 2.2 constraints that the build writes from
the 1.0 files, the 2.2-only floorplan, grid and clock stages, the 22-chain
stitch and the layout targets of the block being delivered were judged
only by the two-hour sign-off. This run adds them to CI and measures
its time on a clean clone with an empty build folder and an empty home
folder, as ``.ci/run`` runs it. The figures below come from commit
``77f3f6d``.

2 Database of each early run
============================

The early run on the synthesized ``pse4`` netlist fails, because the
chains are stitched only after global placement and two exceptions of
the ``func`` constraints then match no path::

    FAIL  exceptions   2 of 3 items passed, 183 s
            fail paths: 2 of 20 exceptions match no path in any mode:
            set_false_path at .../func.sdc:122, set_false_path at .../func.sdc:123

The two lines cut the paths from ``scan_in*`` and to ``scan_out*``, and
are right for the stitched block, so each level is judged on a DEF from
after its stitch. Release 1.1 keeps the 1.0 constraint files and ports,
so it is judged on the placed 1.0 DEF, after a comparison of the two
configurations' modes (``scripts/same_modes.py``). That comparison fails
on a copy whose ``shift`` mode reads the ``func`` file (``make
eco1-modes-fault``).

The table below gives each early run of the clean-clone CI.

==================  ====================================  ===============  ======
Level               DEF                                   Verdict          Time s
==================  ====================================  ===============  ======
``pse`` (1.0)       ``build/flow/pse.placed.def``         SIGNOFF PARTIAL  311
``pse_eco1`` (1.1)  ``build/flow/pse.placed.def``         SIGNOFF PARTIAL  266
``pse4`` (2.2)      ``build/pse4/flow/pse.placed.def``    SIGNOFF PARTIAL  351
==================  ====================================  ===============  ======

In each, ``placement`` (the taps), ``constrained``, ``exceptions`` and
``sdc`` passed. ``lock`` was not applicable, because the clone had no
locked files beside it. The time is that of the run's timing checks.

3 Flow of pse4 in CI
====================

``pse4`` 2.2 now runs in CI through global placement and the clock tree,
with its own constraints (22 chains, the ``pclk`` chain 21) and its
2.2-only stages: the SRAM gates fixed before placement, the grid with no
rail stacks at the strap column, and the gates hung on the register tree.
The clock stage's hook stops when a gate is not hung, and the gate check
reads the stage's DEF::

    sram_gate_check: PASS, 18 macros, 18 gates, 0 faults
    pse4-cts-gates: 18 of 18 SRAM gates hung on the register tree

The placed netlist was proved equal to the 2.2 RTL (``make
pse4-equivalence``)::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

and the layout check passed its 18 checks on the placed DEF, among them
the 22 chains (longest 529) and the scan-enable tree.

4 Prover under make's job control
=================================

The first side-by-side CI hung in the fault case of the induction proof.
The prover found ``-j1`` in make's flags and took one job from it, and
its ``prove`` and ``cover`` tasks then waited on each other with no
process running. The ``prove`` task had already failed as the fault case
needs, so only the 30-minute time-out would have ended the step.
``tests/mutants/induction.sh`` now runs the prover outside make's job
control with two jobs of its own. The same fault case with ``-j1`` in the
flags hung for the full 120 s of a trial time-out before the change, and
ended in 5.6 s after it.

5 Time
======

The table below gives the time of ``.ci/run`` on the clean clone, with
15 cores.

==================================================  ========
CI                                                  Minutes
==================================================  ========
Before, one step at a time (the last landing)       16.2
Three chains side by side                           17.5
Four chains, the 1.0 function run on its own        13.2
==================================================  ========

The longest chain is the 1.0 and 1.1 layout chain, in which the two early
runs take about ten minutes.

6 Not run
=========

CI still leaves out routing, the final layouts and the whole sign-off
runs. Those run in ``make signoff`` and ``make release`` (about two
hours). No layout, constraint or flow setting changed, so the released
layouts and their manifests stand as they were.
