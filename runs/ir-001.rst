..
   ---------------------------------------------------------------------
   ir-001.rst  Static IR drop of the first floorplan
   ---------------------------------------------------------------------

=================================================
Run ir-001: static IR drop of the first floorplan
=================================================

1 Run
=====

The floorplan of run place-001 was analysed by ``make ir``, with the power
grid of ``flow/pdn.tcl`` and each of the 18 SRAMs at 1.5 mW (27 mW in all).
The supply is the typical 0.70 V. The grid is fed only at the bump feed
points of ``flow/power_sources.toml``, 72 on VDD and 45 on VSS, which lie on
the M9 straps under the 16 um pads of bumps 50 um apart. M8 and M9 take the
resistance of ``flow/layer_rc.tcl``. The run covers finding R12 of the design
review, which put the drop of point feeds over the macro rows at 2.7%.

2 Results
=========

The drop of the floorplan, and the estimate with the placed cells added at
the timer's default activity, are listed below. The limit is 2% of the supply
(14 mV) on each rail.

=======================================  ==================  ==================
Case                                     VDD                 VSS
=======================================  ==================  ==================
Floorplan, SRAMs only (27 mW)            3.35 mV, 0.48%      4.74 mV, 0.68%
Placed, M5 pitch 5.4 um (100 mW)         38.98 mV, 5.57%     47.12 mV, 6.73%
Placed, M5 pitch 2.7 um (100 mW)         21.65 mV, 3.09%     23.27 mV, 3.32%
=======================================  ==================  ==================

The SRAM load meets the limit by a factor of three, so the widened M8 over the
macro rows and the pad-wide feeds settle R12. The analysis reports for the
floorplan:

::

   Net              : VDD
   Total power      : 2.70e-02 W
   Worstcase IR drop: 3.35e-03 V
   Percentage drop  : 0.48 %

With the cells added, the drop stays under 1% over most of the die, but
reached 5.6% over a dense cluster of cost-unit logic beside the south pin gap
(x 120 to 150 um, y 20 to 60 um), just above bank 6. There the current comes
down through the M2 to M5 vias, which the platform's 5.4 um M5 pitch spaced
too far (flow of commit ``99e363b``). Halving the M5 pitch (commit
``b1c66f0``) doubled those vias and took the estimate to 3.1%. Halving the M6 pitch as well gave 2.6%, but it would take a quarter of
M6's tracks, so it was not kept.

3 Open
======

The placed case uses the timer's default activity (73 mW of cells), not the
workload's, and rests on the SRAMs' typical-only model, so it is an estimate.
It is above the 2% limit in the one cluster. The workload's activity and
sign-off's own layer resistances (0.4 ohm a square on M9) give the figure that
counts, at sign-off. If it still misses there, the cost unit is spread by a
placement density limit over that area before the grid is changed again.
