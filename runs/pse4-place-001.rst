..
   ---------------------------------------------------------------------
   pse4-place-001.rst  First floorplan and placement of pse4
   ---------------------------------------------------------------------

=========================================================
Run pse4-place-001: first floorplan and placement of pse4
=========================================================

1 Run
=====

The netlist of run pse4-synth-001 with the patches of ``pse4`` was taken
through the floorplan, placement and global routing by ``make
pse4-place`` and ``make pse4-grt`` with the 1.0 layout scripts and 8
threads, from an empty build folder, at commit ``da38686``. The outline,
macro slots, pins and power grid were derived by those scripts from the
netlist and its die, not from the three-lane block. The wiring counts come
from ``make pse4-wiring`` (``pse4/wiring.tcl``) on the global-route
database, the stage timing from ``make pse4-stages`` (``pse4/stages.tcl``)
on the placed database, and the 1.0 figures from the same targets on a
clean build of 1.0 (``make wiring-1.0 stages-1.0``). The floorplan that
results is described in the floorplan document, section 7.

2 Floorplan
===========

The outline follows from 9,418.2 um2 of cells and 12,640.3 um2 of macros
at 53%, as for 1.0.

=================================  =====================  =====================
Figure                             1.0                    ``pse4``
=================================  =====================  =====================
Synthesized cells                  52,312                 66,709
Die                                216.108 x 180.090 um   225.828 x 188.190 um
Die area                           38,918.9 um2           42,498.6 um2
Core                               213.948 x 177.930 um   223.668 x 186.030 um
Starting utilization               52.95%                 53.01%
Static IR drop at the floorplan,   4.74 mV, 0.68%         3.38 mV, 0.48%
18 SRAMs at 1.5 mW, worst rail
=================================  =====================  =====================

The drop at the floorplan (``make pse4-ir``) is 2.09 mV (0.30%) on VDD and
3.38 mV (0.48%) on VSS, lower than 1.0's because the same SRAM load is
spread over a larger grid with 141 VDD and 99 VSS feed points. The layout
check passed its 18 items on the placed block (``make pse4-check-layout``).

3 Wiring at four lanes (review finding R15)
===========================================

A net is counted at B8's west face where one of its route guides spans the
gcell edge there, and under B0 where it has a guide in the 17 um band
below B0 over B0's width. The counts are listed below.

=========================================  ==========  ==========
Count                                      1.0         ``pse4``
=========================================  ==========  ==========
Nets across B8's west face                 251         368
Of them read-mux inputs, bank to lane      146         145
Of them bank arbiter and port mux          103         154
M6 usage in the column west of the face    64%         79%
Nets under B0                              3,588       3,791
Of them lane write data and requests       764         281
Of them read-mux inputs, bank to lane      337         379
Usage under B0, M2 / M4 / M6               82 / 79 /   69 / 66 /
                                           82%         71%
Lane write bits at B0's port in the        512         0
netlist
Gcells over capacity, whole die            0           0
=========================================  ==========  ==========

B8's face carries 117 more nets, all on the upper layers, and its column
is still below capacity. Under B0 the tie-off of the lane write port
(specification, section 12.4) removes 483 of the write nets, so the area
that limited 1.0 is less used at four lanes than at three, although it
carries 42 more read-mux inputs. Neither spot needs placement guides for
the lanes or a split of the read mux by macro row, so none were added. The
global router itself ended with one M2 gcell edge over by one track about
30 um below B0 (run pse4-route-001, section 3).

4 Stage timing (review finding R18)
===================================

Each stage is timed at SS on the placed database with the placement
estimate of the wires, against the budgets of the specification, section
9.3 (about 0.94 ns between registers and 0.91 ns into the SRAM inputs).
"Logic" is the logic and wire from the launching flop's output pin to the
capture pin.

=======  ==========  =========  =========  =========  ==========================================
Stage    1.0 slack   ``pse4``   Logic      Budget     ``pse4`` worst path
                     slack
=======  ==========  =========  =========  =========  ==========================================
L        +111.7 ps   +79.8 ps   879 ps     940 ps     lane 0 ``in_row`` to ``rq_bank``
Q        +284.5 ps   +133.7 ps  815 ps     910 ps     lane 1 ``rq_op`` to ``u_bank_7`` ``wd_in``
R        +378.9 ps   +335.0 ps  342 ps     760 ps     ``u_bank_7`` ``rd_out`` to lane 1 ``rr_shift``
A        +81.8 ps    +55.7 ps   889 ps     940 ps     lane 1 ``rr_data`` to ``forward_data``
W        +330.6 ps   +207.7 ps  752 ps     910 ps     lane 0 ``wr_valid`` to ``u_bank_7`` ``wd_in``
=======  ==========  =========  =========  =========  ==========================================

Every stage meets its budget. The fourth lane costs 32 ps in stage L, 26
ps in stage A and over 100 ps in stages Q and W, whose worst paths run from
a lane to B7 in the south-east corner. The placed block as a whole had +55.7 ps of setup at SS after
repair, within the 5% of the period that the RTL work aimed at, so no
further RTL change was made for timing.

5 Not done
==========

No placement guide or read-mux split was tried, since the counts did not
call for one. The stage budgets were judged at placement only; the routed
figures are those of run pse4-route-001.
