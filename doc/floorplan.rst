..
   ---------------------------------------------------------------------
   floorplan.rst  Floorplan, power grid and scan of the pse layout
   ---------------------------------------------------------------------

==========================================
Hitching-PSE floorplan
==========================================

1 Outline
=========

The die is a 1.2:1 rectangle, wider than tall, sized so that the synthesized
cells and the 18 SRAM macros fill 53% of the core. The core sits 1.08 um (four
rows) inside each die edge. Its height is a whole number of 0.27 um rows and
its width a whole number of 0.054 um sites, so the core height h follows from

   (1.2 (h + 2.16) - 2.16) h = (A_cells + A_macros) / 0.53

and is rounded to the nearest row. The die width is then 1.2 times the die
height. ``flow/outline.tcl`` makes this computation on the synthesized
netlist, with the cell sizes of the LEF views, and writes the die and core
boxes for the flow. Since RTL freeze the netlist no longer changes, so the
boxes come out the same in every build, and the locked limits hold the die
area to them.

The outline of release 1.0, fixed at its RTL freeze (commit ``93e1854``), is
derived below from the netlist of that RTL at three lanes.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Synthesized cells                  52,312 cells, 7,516.8 um2
Macros                             18 x 16.72 x 42.0 um = 12,640.3 um2
Core at 53%                        (7,516.8 + 12,640.3) um2 / 0.53 = 38,032 um2
Core                               213.948 x 177.930 um (659 rows)
Die                                216.108 x 180.090 um, 1.2000:1, 38,918.9 um2
Starting utilization               52.95%
=================================  ===============================================

Of the core, the macros take 12,640 um2, the nine pin channels 3,780 um2 and
the keep-out 625 um2. The cells therefore start at 36% of the rows that
remain, which leaves room for the buffers of the read paths, the scan swap and
the clock tree. The first outline, from the four-lane first synthesis of
59,202 cells, was 220.644 x 183.870 um, and it was not kept once ``LANES``
was set to 3. The outline of the four-lane derivative ``pse4`` is derived in
section 7.

2 Macros
========

2.1 Bank pairs
--------------

Each bank ``u_bank_N`` holds one ``pse_sram`` with two ``fakeram_256x64``
macros, ``u_low`` (bits 63:0) and ``u_high`` (bits 127:64). All pins of the
macro are on its west edge on M4, and it blocks M1 to M4. The low macro is
placed mirrored (MY) on the west and the high macro unmirrored (R0) on the
east, so that both pin edges face a 10 um channel between them. The channel
holds a placement blockage and carries only the wires of the pins. A pair is
2 x 16.72 + 10 = 43.44 um wide and 42.0 um tall, and pairs in a row stand
1.08 um apart.

``flow/macros.tcl`` finds the macros by the bank index in their path and the
low or high half in their name, and places each pair from its slot. The
placer moves a macro onto the M4 tracks, by at most 0.048 um.

2.2 Arrangement
---------------

The pairs form a C that opens to the west, where dispatch meets the candidate
pins. The slots are listed below, with x and y of the low macro's lower left
corner in the outline of section 1.

=======  ============  ============  ===========================================
Bank     x (um)        y (um)        Slot
=======  ============  ============  ===========================================
B1       1.080         140.742       North row, west end
B2       45.576        140.742       North row
B0       90.072        140.742       North row, nearest the middle, under the
                                     context pins
B3       134.622       140.742       North row, east end, 17.6 um short of the
                                     keep-out
B4       1.080         1.080         South row, west end
B5       45.576        1.080         South row
B6       131.598       1.080         South row, east of the pin gap
B7       176.094       1.080         South row, east end
B8       176.094       88.790        East of the middle band, 10 um under the
                                     north row
=======  ============  ============  ===========================================

The north row keeps to the west so that the keep-out needs no fifth column.
The south row leaves a gap of 42.6 um at its middle for the APB, scan, clock
and reset pins. Bank 8 stands flush with the east edge of the core, 10 um
below the north row, so that the wires of banks 3 and 8 have a corridor
between them. The 45.7 um of the east edge below bank 8 hold the decision
pins.

2.3 Keep-out and short rows
---------------------------

The monitor keep-out is the 25 x 25 um square in the north-east corner of the
die. It holds a placement blockage and a routing obstruction on each layer
from M1 to M9, so the power grid leaves a hole there, and no pin is placed
within 2 um of it. The rows under it end at its west edge.

Row pieces shorter than 14 um get no tap, so ``flow/taps.tcl`` removes every
row piece under 14 um when the rows are cut at the macros. This removes the
rows in the pin channels and between the pairs of a row, and would remove a
piece between the north row and the keep-out if the outline shrank. Taps
stand 25 um apart along each row.

3 Pins
======

Each interface has one edge and a stretch of it, found from the macro places
with 2 um of clearance at each end. The stretches are listed below.

===========================================  ======  =========================  =====
Ports                                        Edge    Stretch (um)               Layer
===========================================  ======  =========================  =====
``cand_*``                                   West    45.1 to 138.8, between     M4
                                                     the macro rows
``dec_*``                                    East    45.1 to 86.8, below bank   M4
                                                     8
``ctxld_*``, ``ctxst_*``                     North   92.1 to 131.5, over B0     M5
``apb_*``, ``pclk``, ``presetn``,            South   91.0 to 129.6, in the gap  M5
``scan_*``, ``test_mode``, ``clk``,                  of the south row
``rst_n``
===========================================  ======  =========================  =====

Within its stretch the placer orders the pins by their connections, and the
pins are then fixed, so that the placement stage leaves them.

4 Power grid
============

4.1 Layers
----------

The grid runs from the rails to the supply pins on M9. Its layers are listed
below, with the width of each strap and the pitch of a VDD and VSS pair.

=======  ===========  =========  ===========  ===========================================
Layer    Direction    Width      Pair pitch   Use
=======  ===========  =========  ===========  ===========================================
M1, M2   Along rows   0.018 um   0.54 um      Rails
M5       Vertical     0.12 um    2.7 um       Straps down to the rails, also over the
                                              macros to their M4 stripes
M6       Horizontal   0.288 um   5.4 um       Straps
M7       Vertical     0.544 um   10.8 um      Straps, 14% of the layer, the rest for
                                              signals
M8       Horizontal   2.0 um     6.0 um       Over the north and south macro rows
M8       Horizontal   1.6 um     12.0 um      Middle band
M9       Vertical     2.0 um     6.0 um       Supply pins of the block
=======  ===========  =========  ===========  ===========================================

M8 and M9 carry no signals, and 2.0 um is the widest strap that the rules of
M8 and M9 allow, so the macro rows get their extra metal from a denser M8. The
vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9
one of 0.114 um, which keep the cut spacing of the rule deck. A macro grid
puts M5 straps at a 2.7 um pitch over each SRAM and joins them to its M4
supply stripes and to the M6 straps.

4.2 Feed points
---------------

The grid is fed at the chip's bumps and not along whole straps. Each rail's
bumps stand 50 um apart, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50 + 50i, 50 + 50j) um from the die's lower left corner. A bump feeds every
M9 strap of its rail under its 16 um pad, at three heights 6 um apart. With
the 6 um pitch, every pad covers two or three straps of its rail.
``flow/power_sources.tcl`` reads the straps from the floorplan and writes the
feed points as ``flow/power_sources.toml`` for the sign-off power sources,
and as source files for the flow's own drop analysis.

4.3 Static IR drop
------------------

The drop must stay under 2% of the 0.70 V typical supply on each rail, at 1.5
mW for each SRAM. The results of ``make ir`` are listed below.

=========================================  ===========  ===========  =========
Case                                       VDD          VSS          Power
=========================================  ===========  ===========  =========
Floorplan, 18 SRAMs at 1.5 mW              3.35 mV,     4.74 mV,     27 mW
                                           0.48%        0.68%
Placed, SRAMs and cells at the default     21.65 mV,    23.27 mV,    100 mW
activity of the timer (estimate)           3.09%        3.32%
=========================================  ===========  ===========  =========

The SRAM load passes with a margin of a factor of three. With the cells at the
timer's default activity, the drop stays under 1% except over one dense
cluster of cost-unit logic by the south pin gap, where it reaches 3.1%, and
3.5% once the setup repair has sized the cells up (run place-002). That case
is an estimate, since the activity is not the workload's, and it is judged
again at sign-off with the workload's power (run ir-001).

5 Scan
======

5.1 Swap
--------

ASAP7 scan flops have a QN output only, so every chain inverts. After the
floorplan, ``flow/scan_swap.tcl`` replaces each ``DFFHQNx*`` by the
``SDFHx*`` of the same drive and flavour, with the scan enable on ``scan_en``.
A flop with a Q output would get an ``SDFH`` and an inverter, but the netlist
has none. Flops with an asynchronous reset are found only in the reset
synchronizers and have no scan twin, so they are kept.

5.2 Chains
----------

After global placement, ``flow/scan_stitch.tcl`` sorts the scan flops of each
clock along a snake over bands 10 um tall and cuts the snake into equal
chains. The chains of ``pclk`` are those that the constraints assign to it
(``pclk_chains``), and the others take the ``clk`` flops. A chain ends on the
flop nearest its end that is not in a synchronizer, and its scan input and
output pass through buffers of their own. The scan enable reaches every flop
and clock gate through the buffer tree of the placement repair.

The chains of the released layout (run release-1.0) are listed below.

=========  ========  ==========  ==================
Chains     Clock     Flops       Longest chain
=========  ========  ==========  ==================
0 to 18    ``clk``   9,346       492
19         ``pclk``  70          70
=========  ========  ==========  ==================

A chain may hold at most 600 flops, and the flow stops at more than 560.

6 Checks
========

``make check-layout`` runs ``scripts/check_layout.tcl`` on the DEF of the
placed design and on the flow's settings, and exits non-zero on any miss. It
checks the outline and the starting utilization, the keep-out (cells, pins,
blockage, obstructions on M1 to M9, wires), row pieces, pin edges and layers,
the bank pairs (orientation, channel, blockage, C shape with B0 nearest the
middle), the scan swap and chains (length, clock against the constraints,
synchronizer ends, coverage), the scan enable tree and the routing layers.
``make check-layout-fault`` moves one candidate pin to the north edge with
``tests/faults/move_pin.py`` and requires the check to fail.

7 Four-lane derivative pse4
===========================

7.1 Outline
-----------

``pse4`` takes the floorplan of sections 1 to 6 with the outline of its own
netlist. The scripts find the macros, pins and flops by query and take the
die from ``flow/outline.tcl``, so the C shape, the pin stretches, the grid
and the chains follow from that outline without settings of their own. The
outline below was derived from the netlist of run pse4-synth-001 with the
patches of ``pse4`` and is fixed at its RTL freeze.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Synthesized cells                  66,709 cells, 9,418.2 um2
Macros                             18 x 16.72 x 42.0 um = 12,640.3 um2
Core at 53%                        (9,418.2 + 12,640.3) um2 / 0.53 = 41,620 um2
Core                               223.668 x 186.030 um (689 rows)
Die                                225.828 x 188.190 um, 1.2000:1, 42,498.6 um2
Starting utilization               53.01%
=================================  ===============================================

The die is 9.7 um wider and 8.1 um taller than that of 1.0, and 9% larger.

7.2 Macros and pins
-------------------

The slots follow the rules of section 2.2 on the larger outline. They are
listed below, with x and y of the low macro's lower left corner as placed.

=======  ============  ============  ===========================================
Bank     x (um)        y (um)        Slot
=======  ============  ============  ===========================================
B1       1.080         145.104       North row, west end
B2       45.576        145.104       North row
B0       90.072        145.104       North row, nearest the middle
B3       134.622       145.104       North row, east end, 22.8 um short of the
                                     keep-out
B4       1.080         1.104         South row, west end
B5       45.576        1.104         South row
B6       136.782       1.104         South row, east of the pin gap
B7       181.278       1.104         South row, east end
B8       181.278       93.120        East of the middle band, 10 um under the
                                     north row
=======  ============  ============  ===========================================

The north row keeps its slots, 8.1 um higher. The south gap widens from
42.6 um to 47.8 um, and B6, B7 and B8 move 9.7 um east with the east edge.
The pin stretches are those of section 3 on the new macro places.

===========================================  ======  =========================
Ports                                        Edge    Stretch (um)
===========================================  ======  =========================
``cand_*``                                   West    45.1 to 143.1
``dec_*``                                    East    45.1 to 91.1
``ctxld_*``, ``ctxst_*``                     North   92.1 to 131.5
``apb_*``, ``pclk``, ``presetn``,            South   91.0 to 134.8
``scan_*``, ``test_mode``, ``clk``,
``rst_n``
===========================================  ======  =========================

7.3 Power grid
--------------

The layers, widths and pitches of section 4.1 are kept. The feed points of
section 4.2 were written again from ``pse4``'s own M9 straps, 141 for VDD
and 99 for VSS, into ``pse4/power_sources.toml``. The static drop at the
floorplan, with 1.5 mW in each SRAM, is listed below (``make pse4-ir``, run
pse4-place-001), with the drop that sign-off computed at the workload's
power on the routed block (run pse4-route-002).

=========================================  ===========  ===========
Case                                       VDD          VSS
=========================================  ===========  ===========
Floorplan, 18 SRAMs at 1.5 mW              2.09 mV,     3.38 mV,
                                           0.30%        0.48%
Sign-off at 90.6 mW, worst of both rails   9.97 mV, 1.42%
=========================================  ========================

Both stay below the limit of 2%. The same SRAM load is spread over a grid
about 9% larger, so the drop at the floorplan is lower than in 1.0.

7.4 SRAM clock tap
------------------

Each SRAM keeps its own clock buffer, fed one level above the nearest leaf
driver of the register tree (specification, section 8.1). The choice was
made again from the routed paths of ``pse4`` into and out of the SRAMs
(``make pse4-sram-paths``, run pse4-route-002).

===============================================  ===============================
Quantity                                         ``pse4``
===============================================  ===============================
Write path setup slack at the SRAM pins, SS      +168.9 ps
Read path setup slack from the SRAM outputs, SS  +372.7 ps
Hold slack at the SRAM pins, FF, after repair    +17.7 ps
SRAM clocks against the register mean, SS        14.4 ps ahead to 20.2 ps behind
Tree nets feeding the SRAM buffers               12 to 82 um away
Hold cells at SRAM inputs                        445
===============================================  ===============================

The write paths would allow the SRAM clock to lead by about 130 ps, so a
tap one level higher would cost no setup. It was not taken, because in 1.0
the same move saved 783 of 2,682 hold cells but left a global-route edge
over capacity, and ``pse4``'s global routing needed a second routing to
clear its last edge (runs pse4-route-001 and pse4-route-002). The 445 SRAM hold cells are 15% of the 3,006
hold cells, which stay under the bound of 4,000.

7.5 Scan
--------

The swap and stitching of section 5 give 22 chains. Chains 0 to 20 hold
the 11,085 ``clk`` flops, 525 to 528 each, and chain 21 holds the 70
``pclk`` flops. The longest chain is below the flow's stop at 560 and the
limit of 600.
