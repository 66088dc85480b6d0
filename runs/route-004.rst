..
   ---------------------------------------------------------------------
   route-004.rst  Closure: hold repair, ECO stage, correlation, congestion
   ---------------------------------------------------------------------

===========================================================================
Run route-004: hold repair at its cause, ECO stage, correlation, congestion
===========================================================================

1 Run
=====

This record covers the closure work between run route-003, which passed
sign-off, and the release run. The RTL is unchanged (frozen at ``93e1854``).
Each change below was judged on a build of the flow with 8 threads. The
figures named "route-004" come from a build of commit ``63d875f`` from an
empty build folder (``make final-timing views FLOW_CORES=8``, 17 minutes),
whose committed views it reproduced exactly, and from ``make hold-report``
on it. "Baseline" is the layout of route-003 (commit ``1e1c80a``) rebuilt
on the same machine.

The tools used for each step are given in tools/README.rst. The hold report
is ``flow/hold_report.tcl``, the ECO stage ``flow/eco.tcl``, and the routed
timing ``flow/extract.tcl`` with ``flow/final_timing.tcl``.

2 Hold repair by endpoint class
===============================

2.1 Where the buffers went
--------------------------

``flow/hold_report.tcl`` classes each hold cell by the worst fast-corner hold
path through it: SRAM inputs (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``),
scan inputs in mode ``shift``, register to register in ``func``, input ports
and other ends. It also times the block with every hold cell taken out
(their input and output nets joined), which gives the hold slack before
repair with the placement estimate of the wires, as the repair sees it.
Route-001 had recorded 12,052 hold buffers. The baseline rebuild counted
16,059 cells whose name marks them as hold repair, classed as below with
the slack before repair at FF (mode ``func``, scan inputs in mode
``shift``).

============  ============  ====================  ==========================
Class         Hold cells    Worst hold before     Ends below 0 / below 25 ps
                            repair, FF
============  ============  ====================  ==========================
SRAM inputs   4,705         -64.8 ps              467 / 808
Scan inputs   9,709         -6.7 ps               95 / 7,850
Register      349           -0.1 ps               1 / 627
Input ports   1,296         -16.5 ps              233 / 619
Other         0             none                  0 / 0
All           16,059
============  ============  ====================  ==========================

The report confirms the SRAM class in part and adds a larger one:

* SRAM inputs. The stock tree put the 18 SRAM clock pins on a tree of their
  own, with one buffer for the two macros of a bank (about 59 fF of load
  and 67 ps of wire on the worst pair). The SRAM clocks arrived up to 90 ps
  after the registers that launch into them at FF, so the 55 ps hold of the
  derated SRAM view missed by up to 65 ps, and the repair chained ordinary
  buffers, because the don't-use list taken from the platform also barred
  the kit's hold buffers ``HB1xp67`` to ``HB4xp67``.
* Scan inputs. Only 95 scan ends missed hold at all, by 6.7 ps at most, but
  7,850 were within 25 ps. The blanket 25 ps margin padded nearly every
  short Q to SI hop of the chains, which gave 9,709 cells, the largest
  class.
* Input ports: the port budgets leave short paths from the input flops'
  clock, and the 25 ps margin again padded most of them.

2.2 Attempts
------------

Each attempt changed the cause of one or more classes and was judged after
routing with the same report.

========  ===========================================================  ===========
Attempt   Change                                                       Hold cells
========  ===========================================================  ===========
Baseline  Stock SRAM tree, HB cells barred, margin 25 ps               16,059
1         Each SRAM clocked by its own ``BUFx4`` beside its clock      4,224
          pin, fed two levels above the register leaves; HB cells
          allowed for hold repair alone; margin 10 ps
2         Margin 5 ps, channel ends kept free for the SRAM clock       4,627
          buffers; the ECO stage then put 2,022 RVT cells, because
          the don't-use list was not read in its session (fixed)
3         Pre-route repair aimed just under 0 (``HOLD_SLACK_MARGIN``   2,410
          = -0.01); the post-route ECO adds a 3 ps margin as hold
          uncertainty, so nothing is padded
Final     Attempt 3 with the global-route layer adjustments of         2,682
          section 5
========  ===========================================================  ===========

The final layout has 2,682 hold cells, below the goal of 4,000, in
1,639 ``HB1xp67`` to ``HB4xp67`` cells and 1,043 LVT buffers. They are
listed by class below.

============  ============  ==============  ==============
Class         Baseline      route-004       Area, route-004
============  ============  ==============  ==============
SRAM inputs   4,705         547             45.0 um2
Scan inputs   9,709         1,425           95.6 um2
Register      349           16              1.2 um2
Input ports   1,296         694             53.1 um2
All           16,059        2,682           194.9 um2
============  ============  ==============  ==============

The hold slack of the route-004 layout with its hold cells taken out is
given below for each mode and corner (placement estimate, worst slack and
ends below 0 ps). No output port or other end needs hold cells.

============  ==================  ==================  ==================  ==================
Class         func, SS            func, FF            shift, SS           shift, FF
============  ==================  ==================  ==================  ==================
SRAM inputs   met                 -26.8 ps, 235       met                 -26.8 ps, 235
Scan inputs   -7.4 ps, 9          -15.1 ps, 201       -7.4 ps, 9          -15.1 ps, 201
Register      +23.7 ps, 0         +4.9 ps, 0          +23.7 ps, 0         +4.9 ps, 0
Input ports   -29.2 ps, 187       -24.1 ps, 324       not timed           not timed
============  ==================  ==================  ==================  ==================

The SRAM inputs now miss by 27 ps at most before repair, against 65 ps in
the baseline. The scan inputs are also timed in mode ``func``, where the
scan enable is held at 0 by case analysis but the SI pin keeps its hold
check. The input ports miss at SS as well as at FF, because the SDC gives them a
minimum input delay of 0 ps from the mean register clock arrival. The path
from the pin to its register must then cover the register's hold time and
the 8 ps uncertainty alone. That is the cost of the budget, and it falls to
the chip if the chip's side of those paths is given a minimum delay.

The remaining SRAM class comes from the banks whose clock buffer is fed
from a tree net up to 79 um away (B0 to B3 and B8): their SRAM clocks
arrive up to 19 ps after the launch registers at FF. A tap one level higher
gave 1,899 hold cells in a trial, but left one gcell edge of global routing
over capacity, so it was not taken. The SRAM clock plan, its offset and its
derivation are in the specification (section 8.1), and the case is row S7
of the design review.

3 Post-route ECO stage
======================

``make final`` now runs an ECO stage between routing and the final views
(``flow/eco.tcl``, build folder ``eco``). It writes the routed DEF, extracts
it with OpenROAD's extractor and the kit's rules (the extraction that
sign-off reads), and in the place-and-route session reads that SPEF for
both corners, the project's SDC and the don't-use list. It repairs slew,
capacitance and setup, then hold with the 3 ps margin added to the hold
uncertainty, legalizes only new and resized cells (all others locked),
destroys the wires of every net on a changed cell, and routes again
incrementally, globally and in detail, with the antenna check and fill of
the routing stage. The database it writes is the source of the final DEF,
GDS, netlist and views.

What it changed in route-004 (``build/flow/eco/eco.txt``)::

    before  setup    34.1 ps, TNS       0.0 ps, hold   -1.8 ps past a 3 ps margin,     4 ends under it, 0 slew, 0 capacitance
    cells added 7, resized 9, removed 0
    nets routed again 32
    after   setup    34.1 ps, TNS       0.0 ps, hold    1.6 ps past a 3 ps margin,     0 ends under it, 0 slew, 0 capacitance

Detailed routing of the 32 nets ended with 0 violations.

4 Layout timing against sign-off
================================

4.1 The offset
--------------

On the layout of route-002 the views' timing sessions read setup +34.0 ps
and hold +5.6 ps, and sign-off read +45.4 ps and +15.8 ps. The sessions
below were run on that layout, each changing one thing, and the worst
paths were compared term by term.

=================================================  ===========  ===========
Session on the route-002 layout                    Setup, SS    Hold, FF
=================================================  ===========  ===========
Place-and-route timer, its own extraction          +34.0 ps     +5.6 ps
Place-and-route timer, sign-off's SPEF             +40.0 ps
Open timer (OpenSTA), own extraction               +41.3 ps
Open timer, sign-off's SPEF (= sign-off)           +45.4 ps     +15.8 ps
=================================================  ===========  ===========

The offset of 11.4 ps in setup has three parts:

* Timer, 5.4 ps: with the 5% derates the place-and-route timer gives no
  credit for the clock tree's common path (its message LPN-0015), where
  OpenSTA removes the derated common part of launch and capture clocks.
  On hold the same term was up to 8.5 ps.
* Extraction, 4 to 6 ps: the place-and-route tool's own extraction gives
  more capacitance than OpenROAD's extractor with the kit's rules, which
  sign-off runs.
* Constraints, on hold: the views were timed from an SDC without the
  driving cell (as a block's views must be), whose session read 5.6 ps,
  against 11.7 ps with the project's SDC in the same session. The clock
  port's driver shifts the port budgets.

4.2 The fix
-----------

The layout's final timing is now taken in the timer and extraction that
sign-off runs: ``flow/extract.tcl`` extracts the final DEF with OpenROAD's
extractor and the kit's rules, and ``flow/final_timing.tcl`` times it in
OpenSTA, one session for each mode and corner, with the SPEF read before
and after the SDC, so that the port budgets count from the routed tree
(``make final-timing``). The ECO stage and the views read the same SPEF.

On the route-004 layout the final timing and a partial sign-off run
(``--only slack,electrical,clocks,routing``) agree within 0.1 ps::

    final timing   func.slow setup +42.9 ps   func.fast hold +4.6 ps
    sign-off       setup_slack_ns 0.042872    hold_slack_ns  0.004604

The place-and-route timer inside the ECO stage reads the same SPEF. Its
worst hold after the ECO is +4.6 ps (1.6 ps past the 3 ps margin), equal to
the open timer's +4.6 ps. Its setup stays 8.8 ps pessimistic (34.1 against
42.9 ps), for the common-path reason above, which only makes its setup
repair more careful. The 3 ps hold margin covers the residual between the
two timers and the extraction rounding of later ECO rounds. It replaces the
blanket 25 ps margin, which the correlation does not justify.

5 Routing congestion
====================

5.1 Where and why
-----------------

The baseline rebuild with 4 threads ended global routing with 142 gcell
edges over capacity: 88 on M4, 25 on M6, 24 on M2, 4 on M3 and 1 on M5.
The count depends on the thread count (an earlier rebuild with 8 threads
gave 92, and route-001 recorded 115), but the places do not. The
congestion report marks 118 areas, 113 of them horizontal. The congestion
map (``flow/congestion_picture.tcl``, picture below, markers in white)
shows two hot spots:

* Horizontal, under bank B0 (x 90 to 133 um, y 120 to 137 um, 62 of the
  118 areas in the square x 100 to 120, y 120 to 140): the context port's
  128-bit bus fans out from B0 to the lanes, and the pair channel's mouth
  there carries it.
* At the west face of bank B8 (x 140 to 155 um, y 80 to 120 um, 24
  areas): the buses between the lanes and banks B3, B6, B7 and B8 meet
  there.

Every edge over capacity lay on a layer that the platform's global-route
adjustment left at 0.5 or more of its capacity, while the pin access of
the dense centre (M2, M3) had no reserve: detailed routing then had to
finish what global routing packed.

.. image:: route-004-congestion.png

5.2 Fix
-------

``flow/route_layers.tcl`` sets the global-route adjustment to 0.20 on M2
and M3, which keeps a fifth of their tracks for pin access, and to 0.05 on
M4 to M7, which gives the long buses the upper layers. The flow sources it
at the floorplan, so a change of it redoes every stage from there. A first
try with 0.25 and 0.10 left 3 edges over (all with free tracks beside
them). Soft placement bands of 6 um over the hot spots also left 3 edges
and cost 13.6 ps of setup, and were dropped; more global-route iterations
changed nothing. With 0.20 and 0.05 the first routes of route-004 overflow
415 edges, and the repair iterations end with **no** gcell edge over
capacity::

    M4              795027        257662           32.41%             0 /  0 /  0
    Total          4979276       1285361           25.81%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (145.9, 99.2) (148.2, 101.5) um: 115% of what detailed routing can fill; 0.8% of the die is above 100%.

Detailed routing then ends with 0 violations. The tightest area is still
the west face of B8, which stays the place to watch if the netlist grows.

6 Figures
=========

===================================  ==============  ==============
Figure                               Baseline        route-004
===================================  ==============  ==============
Hold cells                           16,059          2,682
Global route overflow (edges)        92              0
Detailed route violations            0               0
Setup, func, SS (final timing)       +45.4 ps        +42.9 ps
Hold, func, SS (final timing)                        +16.0 ps
Hold, func, FF (final timing)        +15.8 ps        +4.6 ps
Hold, shift, FF (final timing)                       +7.0 ps
Setup, shift, SS (final timing)      +821.2 ps       +819.2 ps
===================================  ==============  ==============

Baseline timing figures are sign-off's of route-003. The lower hold slack
is the point of the change, since hold is met with few cells instead of
being padded to 25 ps. The release run gives the signed-off figures.

.. image:: route-004.png
