..
   ---------------------------------------------------------------------
   pse4-route-004.rst  Layout and sign-off of pse4 release 2.1
   ---------------------------------------------------------------------

===========================================================
Run pse4-route-004: layout and sign-off of pse4 release 2.1
===========================================================

.. image:: pse4-route-004.png

1 Run
=====

Release 2.1 is ``pse4`` with ``pse4-decide.patch`` and ``pse4-ranges.patch``
(runs pse4-rate-001 and pse4-rtl-001). It was laid out with ``make
pse4-final`` (8 threads) in the outline of 2.0, which ``pse4/outline.mk``
now fixes, and signed off with ``make pse4-signoff SIGNOFF_FLAGS=--record
PSE4_SIGNOFF_JOBS=8`` at commit ``9501e96``, whose recorded figures are
committed in ``runs/signoff.csv`` (commit ``3098019``). The run ended::

    SIGNOFF PASS pse4: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote the figures and so had none to compare; the release run
compares them (run release-2.1). Every project check passed on the
layout: the layout check (18 of 18), the clock report and its fault, the
scan shift through the 22 chains and its fault, the four-state reset run
and the withdrawn-view check.

2 Outline
=========

The first layout of 2.1 took its outline from its own netlist, as every
level had, and the sign-off run failed its die-area goal: 42,621 um2
against 42,480 to 42,520, since the 2.1 netlist is 335 cells larger than
that of 2.0. The outline of ``pse4`` was fixed at its RTL freeze (commit
``7b6cded``), so ``flow/outline.tcl`` now takes a fixed outline where a
level names one, and every release of ``pse4`` names
``pse4/outline.mk``, 225.828 x 188.190 um. 2.1 then starts at 53.19%
utilization, within the 53 +/- 0.5% of the layout check, and 2.0 builds
as before (its DEF, netlist and GDS equal its manifest).

3 Global routing
================

The global routing of the repaired netlist is the last before detailed
routing. In run pse4-route-003 it had ended with two edges over capacity
and the flow had gone on. Now ``pse4/drt_gate.tcl`` reads the router's last
table in the stage's log before detailed routing and stops the layout if
any edge is over capacity, or if the table can't be read
(``make pse4-drt-gate-fault`` shows both). The router's congestion report
can't serve for this: a route that ends clean leaves the markers of the
earlier route in it (GRT-1279). In 2.1 both routings ended clean::

    Total          5547298       1493531           26.92%             0 /  0 /  0     (first routing)
    Total          5547357       1494476           26.94%             0 /  0 /  0     (repaired netlist)
    [INFO GRT-9011] Tightest area (175.6, 175.6) (177.8, 177.8) um: 114% of what detailed routing can fill; 0.7% of the die is above 100%.
    drt_gate: the last global routing left no gcell edge over capacity

What had made the two edges of route-003 was looked into first
(pse4-rtl-001, section 5): both lay on the gcell column at x = 119.7 to
120.3 um, which carries an M5 strap whose via stacks from the row rails
take M2 and M4 tracks in every row, where the lanes' write and data buses
to the banks cross the middle of the die, 434 horizontal wires over 17
gcells. Moving the cells next to those edges out of their gcells, weighing
every net alike, 100 rounds instead of 30, and a routing in a session of
its own each left one edge over there. Capacity was given up nowhere. The
2.1 layout has another placement and routes clean, but no margin was made
in that column, which stays listed as open.

4 Results
=========

The figures of the sign-off run are listed below against those of 2.0
(run pse4-route-002, the layout of release 2.0).

====================================  ======================  ======================
Figure                                2.0, pse4-route-002     2.1, pse4-route-004
====================================  ======================  ======================
Setup, func, SS                       +64.4 ps                +47.4 ps
Hold, func, FF                        +3.9 ps                 +3.6 ps
                                      (``apb_pwdata``)        (``apb_pwdata[4]``)
Hold, shift, FF                       +4.8 ps                 +4.5 ps
Hold cells                            3,006                   2,722
Global-route overflow, last routing   0                       0
Detailed-route violations, DRC        0, pass                 0, pass
Synthesized cells (sign-off's count)  66,691                  67,026
Registers                             11,161                  11,176
Placed instances                      75,935                  75,360
Start utilization                     53.01%                  53.19%
SLVT cells                            291 (0.4%)              261 (0.3%)
Longest scan chain                    528                     529
Power at the workload                 90.6 mW                 91.6 mW
Static IR drop, VDD / VSS             0.82% / 1.42%           0.82% / 1.43%
Clock insertion, clk, SS, mean        261.4 ps                252.5 ps
Port registers off their mean, SS     10.6 ps                 11.5 ps
(project's clock report)
Port-register spread (sign-off)       14.9 ps                 10.4 ps
Line and branch coverage              99.7%, 99.4%            99.7%, 99.4%
Mutants caught, all and control       96.7%, 90.0%            96.7%, 90.0%
Gate-level runs                       24 of 24                24 of 24
``symbol_rate_milli``                 2,000                   2,000
``warm_rate_milli``                   1,999                   1,999
``branch_rate_milli``                 1,769                   1,843
``search_rate_milli``                 345                     424
Hit, miss latency, dependent gap      5, 5, 2 cycles          5, 5, 2 cycles
====================================  ======================  ======================

The hold cells by endpoint class (``make pse4-hold-report``) are 485 at
SRAM inputs, 1,444 at scan inputs, 30 between registers and 763 at input
ports. Setup is 17 ps lower than in 2.0. The worst path runs in lane 2 from
the registered read data to the forwarded data (``rr_data`` to
``forward_data``), and the flow's own estimate before its ECO stage was
+46.9 ps. The power is 91.6 mW, of which 73.8 mW in the SRAMs,
4.6 mW in the clock network and 2.4 mW leakage. The static drop is
5.73 mV on VDD and 10.02 mV on VSS.

The mutant draw on the 2.1 sources leaves three survivors: 16 (the own
bank's reset in the version manager), 96 (a latency count of a lane) and
101 (``adapt_load`` stuck at 1 in the logic of a lane's write bank, the
site that 2.0 drew as 102). The unit tests of 16 and 96 run in CI
(``make mutant-tests``); 101 has no test (run mutants-001).
