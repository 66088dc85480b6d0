..
   ---------------------------------------------------------------------
   pse4-route-001.rst  First full pass of pse4 and its sign-off
   ---------------------------------------------------------------------

=================================================================
Run pse4-route-001: first full pass of ``pse4`` and its sign-off
=================================================================

1 Run
=====

The placement of run pse4-place-001 was taken through scan stitching,
clock trees, hold repair, global and detailed routing, the post-route ECO
stage, fill and GDS by ``make pse4-final`` with 8 threads, from an empty
build folder at commit ``da38686``. ``make pse4-signoff`` then ran the
whole sign-off of ``signoff/pse4.toml`` with 4 jobs, in both modes, and the
project's own checks on the final layout (first sign-off run, 49 minutes).
The layout was built a second time from the same commit and its final DEF
and netlist came out bit for bit the same (``72716c69...`` and
``5b795c55...``). After the bench
patch of commit ``89e85f3`` (the rate window of review finding R16 and two
new cases), the whole sign-off ran a second time on the same layout with
``make pse4-signoff SIGNOFF_FLAGS=--record`` (52 minutes), which wrote the
figures of ``runs/signoff.csv``.

.. image:: pse4-route-001.png

2 Clock trees and hold
======================

The clock report (``scripts/clock_report.tcl`` on the routed layout with
its extracted parasitics) is listed below for ``clk``.

=========  ==========================  ================  =================
Corner     Register insertion delay,   Port registers,   SRAM clock pins,
           mean (count)                off their mean    off the mean
=========  ==========================  ================  =================
SS         261.3 ps (11,087)           12.7 ps (879)     21.5 ps (18)
FF         151.0 ps                    5.1 ps            14.3 ps
TT         190.7 ps                    8.4 ps            16.6 ps
=========  ==========================  ================  =================

The 64 ``pclk`` port registers lie within 0.7 ps of their mean at every
corner. The hold repair after the clock tree and the ECO stage left 3,006
hold cells, classed by endpoint with ``make pse4-hold-report``. The slack
before repair is that of the placement estimate at FF, with every hold
cell taken out.

============  ============  =====================  ==========================
Class         Hold cells    Worst hold before      Ends below 0 / below 25 ps
                            repair, FF
============  ============  =====================  ==========================
SRAM inputs   445           -37.8 ps               128 / 341
Scan inputs   1,482         -15.3 ps               149 / 8,477
Register      120           +4.2 ps                0 / 852
Input ports   959           -28.3 ps               513 / 672
All           3,006
============  ============  =====================  ==========================

The count stays under the bound of 4,000 (1.0: 2,682), and the scan class,
the largest, follows from the 11,155 scan flops.

3 Global routing
================

Global routing ended with one M2 gcell edge over capacity by one track,
at (119.7, 113.4) um, about 30 um below B0 in the middle band::

    [INFO GRT-9038] Overflow of the first routes: 3618 tracks on 2540 gcell edges, 510 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    M2              771645        143060           18.54%             1 /  0 /  1
    [INFO GRT-9011] Tightest area (150.5, 131.1) (152.8, 133.4) um: 107% of what detailed routing can fill; 0.3% of the die is above 100%.

The repair iterations reached one track by the third and kept it to the
thirtieth. The 5 um square around the edge holds 72 cells, among them 27 of the eight- and
five-input AND-OR cells (``AO332x1``, ``AO32x1``) of the read muxes of
lanes 0, 2 and 3 and 20 scan flops of lane 0, so the edge is short of M2
for pin access where the read muxes of three lanes meet. Detailed routing
finished with 0 violations, and the ECO stage with 0.

Three changes were tried on the whole flow and dropped:

======================================  ======================  ===================
Change                                  Overflow after global   Tightest area
                                        routing
======================================  ======================  ===================
None (this run)                         1 track, 1 edge         107%
Placement density 0.58 instead of 0.60  2 tracks, 2 edges       108%
One site of padding on each side of     1 track, 1 edge         119%, 2.0% of the
``AO332x1`` cells                                               die above 100%
One site of padding on the 56 cells     1 track, the same edge  107%
within 2 um of the edge after the
repairs, their nets routed again
======================================  ======================  ===================

The gcell grid that the database keeps reads 0 tracks over capacity on
every layer (``flow_eco1/overflow.tcl`` on ``5_1_grt.odb``), as does the
wiring count of run pse4-place-001, so a count of the kept grid can miss an
edge that the router reports. The router's figure is the one taken here.

The overflow is open in this run. Run pse4-route-002 clears it by a
global routing of the whole netlist after the repairs.

.. image:: pse4-route-001-congestion.png

4 Post-route ECO, fill and GDS
==============================

The ECO stage timed the extracted routed block and repaired hold at its
3 ps margin::

    [INFO FLW-0980] before  setup    63.9 ps, TNS       0.0 ps, hold   -2.2 ps past a 3 ps margin,     2 ends under it, 0 slew, 0 capacitance
    [INFO FLW-0980] after   setup    63.9 ps, TNS       0.0 ps, hold    0.8 ps past a 3 ps margin,     0 ends under it, 0 slew, 0 capacitance

Fill and the GDS merge followed, and 808 pin shapes were copied to drawn
metal. The routed timing of each mode and corner (``make pse4-timing``) is
listed below.

=============  ===========  ===========
Mode, corner   Setup        Hold
=============  ===========  ===========
func, SS       +64.6 ps     +18.2 ps
func, TT       +220.8 ps    +10.8 ps
func, FF       +294.5 ps    +3.9 ps
shift, SS      +827.9 ps    +22.4 ps
shift, FF      +958.7 ps    +5.7 ps
=============  ===========  ===========

The SRAM paths (``make pse4-sram-paths``) have +164.2 ps of setup into the
SRAMs and +369.1 ps out of them at SS, and +21.1 ps of hold into them at
FF. The SRAM clock tap is kept (floorplan document, section 7.4).

5 Sign-off
==========

The two whole runs of ``signoff/pse4.toml`` ended as below.

==========  ===========  ================================================
Run         Commit       Verdict
==========  ===========  ================================================
First       ``da38686``  SIGNOFF FAIL pse4: 29 passed; failed: record;
                         not applicable: frozen, antenna, rebuilt, levels
Second,     ``89e85f3``  SIGNOFF PASS pse4: 29 passed; not applicable:
recorded                 frozen, antenna, rebuilt, levels, record
==========  ===========  ================================================

The first run failed in one class only, the run record: ``runs/signoff.csv``
held no row for ``pse4``, because the level had never run with
``--record``. The second run wrote those rows and passed. Every check of
layout, timing, power, IR, DRC, LVS, equivalence, gate-level simulation,
bench, coverage and mutants passed in both runs. The checks not applicable
are ``frozen`` (no frozen region in ``pse4``'s configuration), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no view is committed for
``pse4`` yet) and ``levels`` (no hardened block inside). Lines from the
second run::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 16 (all): ... u_version.reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_version.own_bank
            note: survivor 96 (control): ... in the logic of g_lane[2].u_lane.in_latency
            note: survivor 102 (control): ... g_lane[0].u_lane.adapt_load stuck at 1 ... in the logic of g_lane[0].u_lane.wr_bank
    SIGNOFF PASS pse4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The new bench case of commit ``89e85f3`` kills mutant 93 of the first run
(lane 3's dependent-gap monitor stopped). The three survivors change no
output by reasoning, not by proof: ``own_bank`` is loaded by every branch
before its first lookup, a single-row symbol leaves the input register
with a count of 0, and a write leaves stage R before ``wr_bank`` can load
again (tb/README.rst in the bench patch).

6 Project checks
================

``make pse4-checks`` ran every project check on the final layout and on the
patched sources, with the results below.

=====================================  ========================================
Check                                  Result
=====================================  ========================================
Layout check, 18 items                 18 pass (outline, utilization 53.01%,
                                       keep-out, rows, pins, banks, C shape,
                                       scan swap, 22 chains of at most 528
                                       flops, scan enable tree, layers)
Clock report                           pass, port registers 12.7 ps off their
                                       mean at SS (limit 30 ps)
Clock report fault (one register cut   fails as it must, at every corner
off its clock)
Scan shift through every chain of the  22 of 22 chains pass
final netlist
Scan fault (one flop bypassed)         fails as it must, chain 2 one flop
                                       short
Four-state reset run                   pass
Withdrawn-view check                   pass
=====================================  ========================================

7 Figures
=========

The figures of the second sign-off run are listed below.

====================================  ======================  ===============
Figure                                ``pse4``                Limit
====================================  ======================  ===============
Setup, func, SS                       +64.6 ps                met
Hold, func, FF                        +3.9 ps                 met
Hold, shift, FF                       +5.1 ps                 met
DRC and router violations             0 and 0                 0
Static IR drop, worst rail            1.42% (9.97 mV)         2%
Power at the workload                 90.6 mW                 none
Synthesized cells (sign-off's count)  66,691                  140,000
Placed cells                          75,935                  none
Port registers off their mean, SS     15.5 ps (sign-off)      30 ps
``symbol_rate_milli``                 2,000                   1,992
``warm_rate_milli``                   1,999                   498 a lane
``branch_rate_milli``                 1,769                   reported
``search_rate_milli``                 345                     reported
Hit and miss latency                  5 and 5 cycles          6 and 9
Dependent gap                         2 cycles                2
Lines and branches covered            99.7% and 99.4%         90%
Mutants caught, all and control       96.7% and 90.0%         1.0's bars
Hold cells                            3,006                   4,000
Global-route overflow                 1 track on 1 edge       none
====================================  ======================  ===============

Sign-off's port-register figure is 15.5 ps, and the project's clock report
gives 12.7 ps at SS for the 879 ``clk`` port registers. The two count the
spread in their own ways, and both stay under 30 ps.

8 Open
======

* The global-route overflow of section 3, cleared in run pse4-route-002.
* The rate with a decide every eight branches of 100 records is 1,769, below
  1,992. It is limited by the decide's drain and the pool of eight banks,
  not by dispatch (specification, section 12.6).
* Three mutants survive, each judged equivalent by reasoning only.
* ``pse4`` has no committed hand-off views and no outline goal in its
  locked limits yet.
