..
   ---------------------------------------------------------------------
   pse4-route-002.rst  Global routing of the repaired netlist in pse4
   ---------------------------------------------------------------------

===================================================================
Run pse4-route-002: global routing of the repaired netlist in pse4
===================================================================

1 Run
=====

Run pse4-route-001 ended global routing with one M2 gcell edge over
capacity by one track, under B0. Its placement, clock trees and repairs
are kept. Commit ``1bc4a21`` adds one step to the global-route stage of
``pse4`` (``pse4/grt_again.tcl``): after the repairs, the whole repaired
netlist is routed globally once more, and detailed routing starts from
those routes. The layout was built by ``make pse4-final`` with 8 threads,
and ``make pse4-signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off of
``signoff/pse4.toml`` and the project's checks on it.

2 Cause and fix
===============

The stage routes the placed block once, before the repairs. The repairs
resize about a thousand cells and add buffers, and each is followed by an
incremental routing of the nets that it changed, which leaves every other
route where the first routing put it. In run pse4-route-001 the first
routing's repair iterations reached one track over by the third and kept
it, and the incremental routes could not move the routes that crossed that
edge. Spreading the 56 cells around the edge, with the incremental routing
of their nets, left the same edge over (run pse4-route-001, section 3). A
global routing of the whole repaired netlist lets every route move::

    [INFO GRT-9038] Overflow of the first routes: 3519 tracks on 2485 gcell edges, 498 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-0096] Final congestion report:
    M2              771802        143249           18.56%             0 /  0 /  0
    Total          5547293       1469004           26.48%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (148.2, 130.0) (150.5, 132.2) um: 108% of what detailed routing can fill; 0.2% of the die is above 100%.
    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category "Global route" are from an earlier global route; ...

No gcell edge is over capacity after the second routing. The congestion
report file of that routing repeats the marker of the first one, as the
router's warning says, so the congestion map of run pse4-route-001 is the
last one with a marker. The step takes under two seconds. Release 1.0 does
not use it.

3 Results
=========

The placement is that of run pse4-route-001, so the placement figures, the
wiring counts and the stage timing of run pse4-place-001 stand. The
figures after routing are listed below against run pse4-route-001.

====================================  ==================  ==================
Figure                                pse4-route-001      pse4-route-002
====================================  ==================  ==================
Global-route overflow                 1 track, 1 edge     0
Tightest global-route area            107%                108%
Detailed-route violations             0                   0
Setup, func, SS                       +64.6 ps            +64.4 ps
Setup, func, TT                       +220.8 ps           +217.9 ps
Hold, func, FF                        +3.9 ps             +3.9 ps
Hold, shift, FF                       +5.7 ps             +5.8 ps
Setup, shift, SS                      +827.9 ps           +828.8 ps
Write paths into the SRAMs, SS        +164.2 ps           +168.9 ps
Read paths from the SRAMs, SS         +369.1 ps           +372.7 ps
Hold into the SRAMs, FF               +21.1 ps            +17.7 ps
Hold cells                            3,006               3,006
====================================  ==================  ==================

The hold cells are classed as in run pse4-route-001 (445 at SRAM inputs,
1,482 at scan inputs, 120 between registers, 959 at input ports). The ECO
stage repaired one end that was under its 3 ps margin by 1.9 ps.

4 Sign-off
==========

The recorded run, at commit ``1bc4a21``, ended with::

    SIGNOFF PASS pse4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It wrote the figures of ``runs/signoff.csv`` for this layout. Its main
figures are listed below.

====================================  ======================  ===============
Figure                                ``pse4``                Limit
====================================  ======================  ===============
Setup, func, SS                       +64.4 ps                met
Hold, func, FF                        +3.9 ps                 met
Hold, shift, FF                       +4.8 ps                 met
DRC and router violations             0 and 0                 0
Static IR drop, worst rail            1.42% (9.97 mV)         2%
Power at the workload                 90.6 mW                 none
Port registers off their mean         14.9 ps                 30 ps
``symbol_rate_milli``                 2,000                   1,992
Lines and branches covered            99.7% and 99.4%         90%
Mutants caught, all and control       96.7% and 90.0%         1.0's bars
====================================  ======================  ===============

The project's checks all passed on this layout: the layout check (18 of
18), the clock report (``clk`` port registers 10.6 ps off their mean at
SS, SRAM clocks 14.4 ps ahead to 20.2 ps behind the register mean), its
fault case, the scan shift through all 22 chains with its broken-chain
fault caught, the four-state reset run and the withdrawn-view check. The
three surviving mutants are those of run pse4-route-001.

5 Open
======

* The sustained rate with a decide every eight branches of 100 records is
  1,769 (specification, section 12.6).
* Three mutants survive, judged equivalent by reasoning only.
* ``pse4`` has no committed hand-off views and no outline goal in its
  locked limits yet.
