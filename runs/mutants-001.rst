..
   ---------------------------------------------------------------------
   mutants-001.rst  Equivalence proofs of the surviving mutants
   ---------------------------------------------------------------------

======================================================
Run mutants-001: proofs of the seven surviving mutants
======================================================

1 Run
=====

The mutant draw of the sign-off command leaves four survivors on 1.0 (16,
94, 100 and 106) and three on ``pse4`` (16, 96 and 102). Each was judged
equivalent by reading the RTL (tb/README.rst, section 5, and its pse4
version in the bench patch). This run tries to prove each one with the
equivalence checker, at the unit that holds it, with the parameters of
its instance.

The draws were repeated at commit ``1c3b654`` to read the exact mutants:
``signoff run signoff/pse.toml -j 4 --only lock,design,bench,mutants``
(the same four survivors, 343 s) and ``signoff run signoff/pse4.toml -j 4
--only lock,design,bench,mutants`` (the same verdict for every number as
the last ``pse4`` sign-off run, 420 s). The second run also failed its
design check, because the ``pse4`` constraints had not been built, which
does not touch the draw. The mutated netlist of each run shows which
cell a mutant changes, and so which lane and which line.

The commands are listed below. All ran at 4 threads with a budget of 600 s
a proof, the scope proofs from commit ``ad91caf`` and the others from
commit ``3a5ec75``.

==============================  =============================================
Command                         Result
==============================  =============================================
``make mutant-proofs``          The seven proofs, one verdict line each
``make mutant-proofs-fault``    Caught mutant 94 of ``pse4``, not equivalent
``make mutant-proofs-control``  The three units unchanged, proved equivalent
``make mutant-proofs-context``  Reset mutants and 102 of ``pse4`` in a scope
``make mutant-tests``           Each new unit test on the sources and on its
                                mutant, in Verilator and in the simulator
==============================  =============================================

2 Method
========

A mutation is one line of ``tests/mutants/mutants.csv`` (file, line,
original text and mutated text), which ``tests/mutants/run.py`` checks
against the line and writes into a copy of the design's sources under
``build/mutants/NAME/src``. The mutated text gives the change of the
mutant's cell, as the mutated netlist of the sign-off run shows it. Three
mutants act on one element of a generate loop, so their text names the
lane: mutant 16 of 1.0 lets an open of lane 2 load ``own_bank[2]`` while
the unit's reset is active, and mutant 16 of ``pse4`` does the same for a
first record of lane 3. Mutant 106 makes ``rate_valid[2]`` follow
``close_valid[2]`` through the reset. Mutants 94 and 96 change only the
increment at the split of a two-row symbol, not the one of a waiting row.

The original and the mutated unit are both synthesized by the same
script, each with the synthesis self-check against its own RTL, and the
two netlists are compared from reset (tools/README.rst, section 8). The
sequence is given below.

==========================  ================================================
Item                        Setting
==========================  ================================================
Scope                       The unit alone (``pse_version``, ``pse_lane``,
                            ``pse_cost``) with the parameters of its
                            instance, all other inputs free
Power-up                    One power-up for both designs, any value
Reset                       ``rst_n`` low for 2 rising edges of ``clk``,
                            the least that the core reset synchronizer
                            gives, then free
Held input                  ``scan_en`` at 0
Compared                    Every output in every cycle after the reset
Depth                       Unbounded: a pass is a proof from reset, a
                            difference is a trace from reset
==========================  ================================================

A word-level reference of the original could not stand as golden. The
reads of ``valid_at``, ``retag_losers``, ``parent``, ``bank_tag``,
``bank_split`` and ``candidates`` with an index past the ninth bank give x,
and the mode from reset needs that x to be free. The unchanged
``pse_version`` and ``pse_cost`` were then not decided against their own
netlists in 728 s and 545 s. Netlists on both sides remove the x, at the
price that such a read takes the value that synthesis gave it on each
side. The controls show that the flow proves an unchanged unit.

3 Verdicts
==========

Each mutant of the table below came out not equivalent at its unit. The
frame is the checker's, and the edge is the rising edge of ``clk`` after
which the output first differs, read from it as section 6 says, with
``rst_n`` low at edges 1 and 2.

======  ======  ==================  ===========================  =====  ====  =====
Mutant  Design  Unit, line          First difference             Frame  Edge  Time
======  ======  ==================  ===========================  =====  ====  =====
16      1.0     pse_version:450     ``lane_bank[11]``            5      3     25 s
94      1.0     pse_lane:157        ``latency_cycles[1]``        22     11    5 s
100     1.0     pse_lane:396        ``write_request[0]``         18     9     6 s
106     1.0     pse_cost:117        ``busy``                     5      3     9 s
16      pse4    pse_version:477     ``lane_bank[12]``            5      3     33 s
96      pse4    pse_lane:162        ``latency_cycles[1]``        22     11    6 s
102     pse4    pse_lane:403        ``write_request[1]``         20     10    6 s
======  ======  ==================  ===========================  =====  ====  =====

The fault row, caught mutant 94 of ``pse4`` (bit 0 of the waiting write's
age stuck at 1 in lane 0), came out not equivalent at
``latency_cycles[0]`` after edge 11 (6 s), so the fault target passes.
The three controls were proved: ``pse_lane`` in 5 s, ``pse_version`` at
four lanes in 27 s and ``pse_cost`` at three lanes in 8 s. With ``rst_n``
low for 4 edges (``MUTANT_RESET_CYCLES=4``) every verdict stayed. Six
first differences moved by two edges and that of 102 by one. The trace
that the checker finds for 102 is not the same in every run: an earlier
run with the same tools and table gave ``write_request[6]`` after edge
11.

The reset mutants differ at the end of the reset. An open (16 of 1.0), a first record with an open (16 of
``pse4``) or a close (106) at the unit's last reset edge is kept by the
mutant and dropped by the original. The age mutants (94, 96) give the
second row of a two-row symbol an age two cycles too high, which shows
on ``latency_cycles`` while ``latency_valid`` is low. Mutant 100 lets a
waiting write request follow ``own_bank`` when that input moves during
the wait.

4 Unit tests
============

A mutant shown not equivalent gets a unit test that fails on it. The
tests are in ``tests/unit/`` and run by ``tests/unit/run.sh``, the three
1.0 tests by default. ``make mutant-tests`` runs each on the sources and
on the mutated copy (``RTL_DIR``), in both simulators, as listed below.

======  ======================  ========================================  ========  =======
Mutant  Test                    What it checks                            Sources   Mutant
======  ======================  ========================================  ========  =======
16      ``pse_version_reset``   An open to any lane in the cycle after    pass      fail
                                ``rst_n`` rises leaves every trial bank
                                at 0
94      ``pse_lane_rows``       The second row of a two-row symbol is     pass      fail
                                written two cycles older than the first
                                (ages 5 and 7, mutant 5 and 9)
100     ``pse_lane_rows``       A write request keeps its bank while it   pass      fail
                                waits a cycle for the port
106     ``pse_cost_reset``      A close in the cycle after ``rst_n``      pass      fail
                                rises leaves the unit idle
16      ``pse4_version_reset``  As for 1.0, with the first record of the  pass      fail
                                lane
96      ``pse_lane_rows``       As for 94 of 1.0                          pass      fail
102     none                    No test was found                         ..        ..
======  ======================  ========================================  ========  =======

The whole unit run (``tests/unit/run.sh``) passed 20 of 20 runs, and the
three new 1.0 tests also pass on the 1.1 sources and ``pse_cost_reset`` on
the ``pse4`` sources. ``pse_cost_reset`` declares the ``saturate`` port
of 1.1, which 1.0 lacks.

5 What stays reasoning
======================

No mutant was proved equivalent, so none of the seven leaves the table of
survivors. The unit tests show each difference at the unit's pins, but
most of their stimuli are outside what the units around it give, so the
reasons of tb/README.rst remain the argument for the chip's ports.

* Mutants 16 and 106 need an open, a first record or a close at the
  unit's last reset edge. The dispatcher and the lanes drive these from
  flops cleared by their own reset flops on the same ``rst_n``. A scope
  module that gives exactly that (``make mutant-proofs-context``, run at
  commit ``ad91caf``) still found differences, at frame 5 for all three.
  In the trace of 106, ``rst_n`` stays low and ``busy`` differs after the
  second edge, while the unit's own reset flop still holds the reset, so
  the difference comes from the power-up value of the driving flop. In an
  earlier run of the scope with ``rst_n`` low for 3 edges, the
  differences came after a later pulse of ``rst_n`` one edge long, which
  the synchronizer never gives. A scope
  that also models the synchronizer and leaves out the cycles in which
  the unit is held in reset was not built.
* Mutants 94 and 96 show only on ``latency_cycles`` while
  ``latency_valid`` is low. That the counters read it only with
  ``latency_valid`` is by reading.
* Mutant 100 needs ``own_bank`` to move while a write waits, which the
  version manager is read not to do.
* Mutant 102 of ``pse4`` stays not equivalent also with a scope in which
  the write port grants within two cycles and a read only while it is
  requested, the rules that the lane asserts (``write_request[1]`` at
  frame 20, 6 s). The trace of the same scope run by hand before it was
  committed (``write_request[0]`` at frame 20) shows no difference when
  its inputs are replayed in Verilator from a start of zeros, which
  points to power-up values of the unreset pipeline registers. No test
  of the lane was found that fails on the mutant while it keeps the
  lane's assertions, so 102 has no better test and stays reasoning only.

6 Open points
=============

* The frames of the checker's report are read as half clock periods with
  ``clk`` high in the odd ones. The edges of section 3 follow that
  reading, which agrees with the unit tests of the reset mutants, but the
  trace of 106 in its scope has its difference after the second edge at
  frame 5, so an edge may be one too high.
* The trace files of the checker are not consistent simulations of both
  designs and were not used to explain the differences.
* The proofs compare two synthesized netlists, so a read past the ninth
  bank is taken with the value of each synthesis, not as the x of the RTL.
