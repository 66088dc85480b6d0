..
   ---------------------------------------------------------------------
   integration.rst  Notes for chip integration of the pse block
   ---------------------------------------------------------------------

==========================================
Hitching-PSE integration notes
==========================================

1 Block
=======

The ``pse`` block is the partition-search rate engine of one AV1 encoder
core, and the chip carries one in each of its eight cores. It is a hard block
on ASAP7 with a die of 216.108 x 180.090 um (38,918.9 um2, 1.2:1), fixed at
RTL freeze, and a core 1.08 um inside each edge. Its ports and registers are
given in the interface specification (doc/interface.rst), and its design in
the specification (doc/spec.rst).

Every figure below comes from run release-1.0, the release build and
sign-off run recorded in runs/release-1.0.rst, unless another run is named.
Release 1.1 changes two registers by an ECO on the same layout, and section
11 gives what that changes for the chip. Release 2.0 is the four-lane
derivative ``pse4``, a block of its own, and section 12 gives what it
changes.

2 Hand-off views
================

The views handed to chip integration are listed below. The Makefile builds
every one of them from a clean checkout, and each file name carries the top
module name ``pse`` and, where it applies, the mode or corner.

=====================  ========================================================
View                   Contents
=====================  ========================================================
Routed database        The block as routed, from which every other layout view
                       is written and on which ECOs are made
GDS                    The merged layout of the block
Extracted netlist      The routed gate-level netlist, with the scan chains
                       stitched
SPEF                   Parasitics extracted from the routed block, one file for
                       each extraction corner
SDC                    One file for each mode (``func``, ``shift``)
LEF                    The abstract of the block, with its outline, pins and
                       the obstructions of every layer, which leave the keep-out
                       free
Liberty                A timing model of the block at SS, FF and TT, each
                       written in a timing session of its own corner
Kit setup script       ``scripts/kit_setup.sh``, which builds the run-time copy
                       of the kit without the withdrawn 256x128 views
Timing reports         Setup and hold in every mode at SS, FF and TT, with
                       extracted parasitics and 5% OCV
IR report              Static drop on each supply rail at the workload's power
=====================  ========================================================

The files of a release, their build and the manifest with their checksums are
described in doc/release.rst.

The kit holds the ``fakeram_256x64`` macro as an abstract and a typical-only
Liberty view. The macro cells in the GDS are therefore empty, and the chip
merge takes the macro layout from the memory release. Timing through the
macros rests on the typical view with a 10% derate, so the Liberty figures
on those paths are estimates.

The kit setup script copies the installed ASAP7 platform into the build
folder and removes every view whose name holds ``fakeram_256x128``. The
block's build fails if any instance, LEF or Liberty reference to that shape
survives. The chip flow must use the same script, or remove the same views,
so that no withdrawn view enters the chip.

The block is signed off: the release run passed the sign-off command's
release bars with nothing open, and the handed-off views, reports and
manifest come from that run (doc/release.rst).

3 Clocks and resets
===================

3.1 Clock pins
--------------

The chip provides the clocks and resets below. All of them enter on the south
edge.

=============  ==================================================================
Pin            Requirement
=============  ==================================================================
``clk``        900 MHz in operation and 100 MHz in scan shift
``pclk``       100 MHz, from the APB, asynchronous to ``clk``
``rst_n``      Core reset, active low, asserted and released at any time
``presetn``    APB reset, active low, asserted and released at any time
``scan_en``    Low in operation
``test_mode``  Low in operation
=============  ==================================================================

3.2 Insertion delay
-------------------

The chip balances each clock to the block's pin with the block's insertion
delay, which is the arrival at the register clock pins counted from the
block's clock pin. It is given below for each corner, with the parasitics
of the sign-off extraction, from ``make check-clock``
(``build/flow/clock_report.txt``). The ``clk`` tree has 9,348 register
sinks and 18 SRAM clock pins, and ``pclk`` has 74 register sinks.

=========  =====================================  ==========================
Corner     ``clk`` registers, min / mean / max    ``pclk`` registers, mean
=========  =====================================  ==========================
SS         253.0 / 264.2 / 277.7 ps               63.7 ps
FF         143.6 / 151.9 / 164.8 ps               34.7 ps
TT         182.3 / 192.5 / 205.7 ps               45.3 ps
=========  =====================================  ==========================

The port budgets of section 5 count from the mean arrival at the port
registers, which are the registers that load an input port or drive an
output port through logic alone. Their spread is given below. The
specification allows 30 ps off the mean.

=========  ==========================  ==================  =====================
Corner     ``clk`` port registers,     Furthest off the    ``pclk`` port
           mean                        mean                registers, off mean
=========  ==========================  ==================  =====================
SS         258.2 ps (879 registers)    13.0 ps             0.4 ps (64 registers)
FF         148.3 ps                    9.3 ps              0.4 ps
TT         187.5 ps                    11.0 ps             0.4 ps
=========  ==========================  ==================  =====================

3.3 SRAM clock offset
---------------------

Each SRAM is clocked by a buffer of its own, fed one level above the
register leaves (specification, section 8.1). Its clock therefore has the
registers' depth, with a nominal offset of 0 from the registers that launch
into it. The measured offset against those registers is -19 to +11 ps at FF
and -23 to +17 ps at SS (run route-004, same layout), where a positive
offset means that the SRAM clock comes first. The SRAM clock pins arrive at
144.1 to 175.1 ps at FF and 252.6 to 291.1 ps at SS. The offset is inside
the block and needs nothing from the chip.

4 Reset sequence
================

Each reset passes through a two-flop synchronizer of its own clock, which
asserts at once and releases on the second edge. Every other flop has a
synchronous reset, which each unit takes through one more register. The
timing of each reset in clock edges is therefore as given below.

=================================  ===============================================
Event                              Edges of the reset's own clock
=================================  ===============================================
Reset asserted                     Every flop of the domain is reset on the
                                   second edge, and the core's transfer outputs
                                   (``cand_ready``, ``ctxld_ready``,
                                   ``dec_valid``, ``ctxst_valid``) are low from
                                   then. ``apb_pready`` is low from the first
                                   ``pclk`` edge.
Shortest reset                     2 rising edges while the reset is low
Reset released                     The synchronizer output rises on the second
                                   edge and the units leave reset on the third
``ctxld_ready`` after ``rst_n``    High within 4 ``clk`` cycles
Core-in-reset flag at the APB      Accesses that need the core fail up to the
                                   ``pclk`` edge given in the interface
                                   specification (section 8)
=================================  ===============================================

Both clocks must run while the resets are low at power-up, for at least two
edges of each. The resets can be released in either order.

After a core reset the engine is in the load phase, with both lambdas at 0.
The normal start of a tile is therefore as follows:

#. Write ``LAMBDA``. A value written before the first cost of the first
   superblock is active for that superblock.
#. Send the 256 rows of the tile's base CDFs on the context load port, once
   ``ctxld_ready`` is high.
#. Send candidate records once ``cand_ready`` rises.

A core reset alone drops every branch, queued record and decision, and
leaves the contents of B0 in place. The encoder core must treat every decide
that has not returned a decision as lost, and restart the tile with a context
load.

An APB access that needs the core completes with ``apb_pslverr`` while the
core is in reset and up to the edge in the table above, including an access
not yet executed by the core when the reset came. Software must check
``apb_pslverr`` and repeat such an access. Write ``LAMBDA`` again after every
core reset. An APB reset alone leaves the core running and keeps the lambdas,
and a write that was waiting for the core takes full effect or none. While
``presetn`` is low ``apb_pready`` stays low, so an access that starts in the
first ``pclk`` cycle after the release waits until the APB side has left
reset. The testbench runs an access in the first cycle after each reset (runs
``registers`` and ``resets``).

5 Port budgets
==============

Every port is registered at the block edge, so the block's share of each path
is one flop and a short wire. The chip's share of each path is given below as
the input and output delay at the block's pin, counted from the mean arrival
of the port registers' clock (section 3.2).

===================  ==========  ============  ============  ==========
Interface            Clock       Input delay   Output delay  Mode
===================  ==========  ============  ============  ==========
Candidate stream     ``clk``     500 ps        500 ps        ``func``
Decision stream      ``clk``     445 ps        445 ps        ``func``
Context load         ``clk``     555 ps        555 ps        ``func``
Context store        ``clk``     555 ps        555 ps        ``func``
APB                  ``pclk``    4 ns          4 ns          ``func``
Scan                 both        4 ns          4 ns          ``shift``
===================  ==========  ============  ============  ==========

The minimum input and output delays are 0 ps. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. The
resets are bounded by one ``clk`` period from the pin (1.111 ns), and the
crossings between ``clk`` and ``pclk`` by one ``clk`` period.

The chip must time again:

* Every path into and out of the block with its own drivers, loads and
  clock arrivals. The Liberty views (``pse.CORNER.lib``) carry the block's
  side of each path, and the handed-off SDC files its budgets.
* The clock insertion of section 3.2 against its own tree. The Liberty
  views are written from an SDC without the driving cells, so their clock
  arcs hold no driver delay of the chip's.
* Hold on the inputs, whose minimum input delay of 0 ps the block met with
  hold cells (694 of the 2,682, run route-004). A chip path with a minimum
  delay above 0 gives slack back.
* Paths through the SRAMs, whose figures are estimates (section 10).

6 Pins, layers and keep-out
===========================

The pins lie on the edges below, in the stretch given, and their exact
positions are in the LEF (``pse.lef``).

=======  ======================================  ============  ======  =====
Edge     Ports                                   Stretch (um)  Layer   Pins
=======  ======================================  ============  ======  =====
West     Candidate stream                        y 45.8-75.2   M4      260
North    Context load and store                  x 92.1-131.4  M5      276
East     Decision stream                         y 64.8-73.7   M4      66
South    APB, ``clk``, ``pclk``, ``rst_n``,      x 91.1-125.0  M5      127
         ``presetn``, ``scan_en``,
         ``test_mode``, ``scan_in``,
         ``scan_out``
=======  ======================================  ============  ======  =====

The block uses M1 to M7 for signals and M8 and M9 for its power grid alone.
The supply pins ``VDD`` (35 straps) and ``VSS`` (36 straps) are M9 straps 2 um
wide at a 6 um pitch, which run the height of the die except where they stop
short of the keep-out. The chip routes no signal over the block.

The grid is fed at the chip's bump sites, which the block's IR result
assumes. Each rail's bumps stand 50 um apart, VDD at (25 + 50i, 25 + 50j) um
and VSS at (50 + 50i, 50 + 50j) um from the die's lower left corner, and each
bump feeds every M9 strap of its rail under its 16 um pad. The 121 VDD and 96
VSS feed points are listed in ``flow/power_sources.toml``.

A 25 x 25 um keep-out in the north-east corner of the outline is left for the
chip's process and thermal monitor. The block has no cells, macros, pins or
wires there on any layer, and its grid has a hole there. The LEF draws the
obstructions of every layer around the keep-out, not over it, so the chip can
place the monitor there. The chip reaches the monitor across the north or
east edge of the outline only.

7 Power and IR drop
===================

The block's power and drop at the workload are given below, as the sign-off
run measured them. The workload is the testbench's ``workload`` run on the
final netlist at 900 MHz over 27.5 us (warm rows on every lane, isolated
misses and a depth-first search), and the IR drop is static at the typical
0.70 V supply, fed at the bump sites of section 6.

=================================  =================================
Figure                             Value
=================================  =================================
Power at the workload              87.3 mW
SRAMs (18)                         73.4 mW, of which 27.0 mW is the
                                   1.5 mW per SRAM added in sign-off
Clock network                      3.9 mW
Registers                          7.7 mW
Logic                              2.3 mW
Leakage (included above)           2.4 mW
Static IR drop, VDD                5.96 mV, 0.85%
Static IR drop, VSS                10.39 mV, 1.48%
=================================  =================================

The drop of the chip's grid up to the bump sites adds to the block's own, so
the chip's limit for these supplies is shared between the two levels. The
block's limit is 2% of the supply (14 mV) on each rail, and it uses
74% of it on VSS and 43% on VDD. The chip must keep its own drop to the feed points within
its total limit less the block's measured drop, or less the block's full 2%
if it wants the block's margin kept. The block's IR result holds only for
feeds at the bump sites above. Where the chip's bump map places them
differently, the block's IR run is repeated with the chip's sites.

The SRAM power in these figures is an estimate (specification, section
10.4). Each SRAM is counted at its typical Liberty view's power at the
workload's activity (2.58 mW) plus the 1.5 mW per SRAM that the
specification sets. With each SRAM at 1.5 mW alone the flow's own analysis
gives 0.31% on VDD and 0.59% on VSS (``make ir-final``), so the figures
above hold a margin for the SRAMs.

8 Producer rules
================

The encoder core sends the candidate records and must keep the rules of the
interface specification (sections 3 and 9.3), which are summarized here. A
record that breaks one is dropped, sets a sticky error bit in ``STATUS`` and
is counted in ``DROPPED``, and the engine stays live.

* A beat carries its records from slot 0 upward, with ``cand_keep`` 2'b01 or
  2'b11.
* The search is depth-first with the SPLIT candidate first. Records of one
  branch arrive in order, and the children of a SPLIT branch follow its end.
* A tag is unique among the undecided branches of its level.
* At most ``LANES`` branches are open and at most 8 are undecided at once,
  SPLIT ancestors included. The shortest candidate of an 8x8 block should be
  sent last, because it may wait for a bank to be freed.
* Every record that carries a decide holds the block index (bits 92:85), the
  Z-order index of the block's top-left 8x8 unit within the superblock.
* The record with ``store`` ends the tile. The 256 rows of the tile's CDF
  state then leave on the context store port, and the next tile starts with a
  context load.
* A ``LAMBDA`` write becomes active at the next superblock boundary, so the
  lambda of a superblock is written before its first cost is formed.

The block lowers ``cand_ready`` while it holds a record that opens a branch,
and when its decision queue is full, so no fixed accept rate may be assumed.
The encoder core must not make ``dec_ready`` wait for ``cand_ready`` or for
the context store port, because the block can stop taking candidates and hold
the store until a decision is taken.

9 Scan
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[19:0]`` and
``scan_out[19:0]`` on the south edge. Chains 0 to 18 hold the 9,346 ``clk``
scan flops, at most 492 each, and chain 19 holds the 70 ``pclk`` flops. Each
chain shifts on its own clock pin at 100 MHz with ``scan_en`` and
``test_mode`` high. ``SDFHx1`` has only an inverted output, so every chain
inverts from flop to flop. The clock gates take their test enable from
``scan_en``. The SRAM macros are not on any chain. The order of the flops on
each chain is in the netlist and in the flow's chain report. ``make signoff``
shifts a pattern through every chain of the final netlist.

10 Estimates and items not checked
==================================

The items below rest on an estimate or were not checked at the block level.
The chip must allow for them.

=============================  ===================================================
Item                           State
=============================  ===================================================
SRAM views                     ``fakeram_256x64`` has an abstract LEF and a
                               typical-only Liberty view, which every corner uses
                               with a 10% derate. Timing figures and Liberty arcs
                               on paths through the SRAMs, and the SRAM power, are
                               estimates. The SRAM cells in the GDS are empty.
Metal fill                     Not inserted. The rows hold filler cells only, and
                               metal density was not checked.
Antenna                        The kit's LEF views carry no antenna rules, so
                               sign-off's antenna check has nothing to judge and
                               the flow's antenna check has no rule to apply.
Crosstalk                      Not analysed. The timer counts the extracted
                               coupling capacitance as grounded, with no
                               crosstalk delay or noise.
Electromigration               Not checked, since the kit gives no current limits.
Dynamic IR drop                Not analysed. The IR figure is static.
Timing views                   Written in one session for each corner, from an SDC
                               without the driving cells, in mode ``func`` alone.
                               Exceptions given with ``-to`` (the false paths to
                               ``scan_out`` and the bounds between ``clk`` and
                               ``pclk``) are not in them, so those paths read too
                               tight at the chip.
Hold margin                    Hold at FF is met with +4.6 ps in mode ``func``. A
                               flat chip timing can read hold a few ps worse than
                               the block alone, so the chip should time the
                               block's inputs and outputs flat before it takes the
                               views' hold figures as final.
SPEF corners                   ASAP7 has one set of extraction rules, so the three
                               SPEF files hold the same parasitics.
=============================  ===================================================

11 Release 1.1
==============

Release 1.1 is the 1.0 layout with one functional ECO (run eco1-001). Its
hand-off folder is ``build/handoff-1.1/`` and its committed views are in
``views_eco1/``. The changes that the chip sees are listed below.

=====================  ==========================================================
Item                   Change from 1.0
=====================  ==========================================================
Registers              ``STATUS`` bit 6 is the sticky ``SATURATED`` bit, cleared
                       by a write of 1 to ``ERROR_CLEAR`` bit 6 and by a core
                       reset. ``ID`` reads ``0x5053_0203`` (version 2). Software
                       that reads bit 6 must first check the version, because a
                       1.0 block reads it as 0 (interface specification,
                       revision 1.1).
Outline, pins, LEF     Unchanged. The LEF differs only in its header line
                       that names the database.
Liberty                Every arc within 0.22 ps of 1.0 at SS (``apb_prdata``
                       clock-to-output) and within 0.06 ps at FF, from the new
                       extraction. No port timing moved beyond that.
SDC                    Budgets unchanged. The port delays now count from
                       ``u_cost.base_cost[2][35]`` in place of
                       ``g_lane[0].u_lane.in_row[2]``, the register now nearest
                       the mean arrival of the port registers' clock.
Clock                  One more ``clk`` sink (9,349 registers), on leaf
                       ``clknet_leaf_225_clk``. The insertion figures of
                       section 3.2 and the port-register spread are unchanged
                       to 0.1 ps.
Scan                   Chain 0 holds 493 flops, with ``u_counters.saturated``
                       ahead of ``u_counters.decisions_count[20]``. Scan
                       patterns of chain 0 must be generated again.
Power and IR           87.27 mW at the workload, and 10.39 mV (1.48%) on VSS,
                       as in 1.0.
Timing                 Worst setup +42.9 ps at SS and worst hold +4.6 ps at FF,
                       as in 1.0. The input-port hold class reads 0.03 ps less
                       (+4.87 ps on ``ctxld_data``), because of the new
                       reference register.
=====================  ==========================================================

The block's other figures and every other section of these notes hold for
release 1.1 as written.

12 Release 2.0
==============

Release 2.0 is ``pse4``, the 1.1 function at four lanes, with its own
outline, netlist and layout (specification, section 12). Its hand-off
folder is ``build/handoff-2.0/`` and its committed views are in
``views_pse4/``. Its figures come from run release-2.0 unless another run
is named. The changes that the chip sees are listed below.

=====================  ==========================================================
Item                   Change from 1.1
=====================  ==========================================================
Outline                225.828 x 188.190 um (42,498.6 um2, 1.2:1), 9.7 um
                       wider and 8.1 um taller, with the core 1.08 um inside
                       each edge and the same 25 x 25 um keep-out in the
                       north-east corner. The LEF draws it.
Pins                   The same sides and layers as 1.1. The stretches move
                       with the larger outline. The pin centres lie at
                       y 45.9 to 80.5 um on the west edge (``cand_*``, 260
                       pins), y 68.6 to 82.4 um on the east edge (``dec_*``,
                       66), x 92.1 to 131.4 um on the north edge
                       (``ctxld_*``, ``ctxst_*``, 276) and x 91.1 to
                       134.7 um on the south edge (APB, clocks, resets and
                       scan, 131, four more for the two extra chains).
Registers              ``ID`` reads ``0x5053_0204`` (version 2, four lanes).
                       Every other register is that of 1.1.
Rate                   Two single-row symbols a cycle on warm rows, at least
                       1,992 per 1,000 cycles. With a decide every eight
                       branches of 100 records the rate is 1,769, and a
                       depth-first search runs at 345 (specification, section
                       12.6, which gives the cycles lost at each decide).
Scan                   22 chains on ``scan_in[21:0]`` and ``scan_out[21:0]``.
                       Chains 0 to 20 hold the 11,085 ``clk`` flops, 525 to 528
                       each, and chain 21 holds the 70 ``pclk`` flops. Scan
                       patterns of 1.x do not fit and must be generated for
                       this netlist.
Power and IR           90.6 mW at the workload (39.2 us of the testbench's
                       ``workload`` run), of which 73.7 mW in the SRAMs, 4.3 mW
                       in the clock network, 9.3 mW in registers, 3.3 mW in
                       logic and 2.4 mW leakage. Static drop 5.72 mV (0.82%)
                       on VDD and 9.97 mV (1.42%) on VSS, which is 41% and 71%
                       of the block's 2% limit. The grid is fed at 141 VDD
                       and 99 VSS points under the same bump pattern as 1.x,
                       listed in ``pse4/power_sources.toml``.
Timing                 Worst setup +64.4 ps at SS and worst hold +3.9 ps at FF
                       in ``func``, +4.8 ps in ``shift``.
=====================  ==========================================================

The insertion delay of ``pse4`` is given below at each corner, from the
project's clock report on the sign-off extraction. The ``clk`` tree has
11,087 register sinks and 18 SRAM clock pins, and ``pclk`` has 74
register sinks.

=========  =====================================  ==========================
Corner     ``clk`` registers, min / mean / max    ``pclk`` registers, mean
=========  =====================================  ==========================
SS         249.8 / 261.4 / 278.0 ps               64.8 ps
FF         142.6 / 151.2 / 162.3 ps               35.3 ps
TT         181.5 / 190.9 / 203.0 ps               46.0 ps
=========  =====================================  ==========================

The 879 ``clk`` port registers lie within 10.6 ps of their own mean at SS
(258.8 ps), 4.9 ps at FF and 6.8 ps at TT, and the 64 ``pclk`` port
registers within 0.7 ps. The sign-off command measures the spread against
the mean arrival of every ``clk`` register, the reference of the port
budgets, and reads 9.0 ps in ``func`` and 14.9 ps in ``shift``, whose port
registers are the first and last flops of the scan chains. The limit is
30 ps.

The port budgets of section 5 are unchanged. The inputs meet hold at FF
with +3.9 ps (``apb_pwdata``) after 959 hold cells at the input ports,
of 3,006 in all (run pse4-route-002), and paths between registers with
+4.8 ps. A flat timing of the chip can read hold a few ps worse than the
block alone, so the chip must time the block's inputs and outputs flat
before it takes the views' hold figures as final, as for 1.x.

The reset sequence of section 4 holds unchanged, since the reset
synchronizers, the units' reset registers and the load phase after a core
reset are those of 1.1. The producer rules of section 8 hold as well, with
``LANES`` = 4 open branches at most. The estimates of section 10 hold for
2.0, and its Liberty views are written in the same way, one session a
corner from constraints without driving cells.

13 Release 2.1
==============

Release 2.1 is ``pse4`` with ``pse4-decide.patch`` and ``pse4-ranges.patch``
added to the patches of 2.0 (specification, section 12.1). It keeps the
outline, pins, grid, feed points, scan chains and registers of 2.0 and is
laid out again in the same outline. Its hand-off folder is
``build/handoff-2.1/`` and its committed views are in ``views_pse4/``;
those of 2.0 are listed in ``runs/release-2.0.manifest.txt`` and rebuild
with ``make pse4-final PSE4_RELEASE=2.0``. Its figures come from run
release-2.1, which equal those of run pse4-route-004 on the same layout. The changes
that the chip sees are listed below.

=====================  ==========================================================
Item                   Change from 2.0
=====================  ==========================================================
Outline, pins, grid    Unchanged: the LEF differs only in the obstructions
                       that the new routing draws.
Registers              ``ID`` still reads ``0x5053_0204``: bits 15:8 number the
                       register set, which 2.1 keeps (interface specification,
                       section 9.2).
Decisions              A decision reaches ``dec_data`` sooner: 12 cycles after
                       the block's last symbol write, against 22, in the
                       rate bench's workload order (run pse4-rate-001;
                       interface specification, section 11). Fields and order are unchanged.
Root folds             The copy into B0 waits while a lane has read B0 in the
                       last two cycles, for at most 31 cycles a fold.
Rate                   With a decide every eight branches of 100 records the
                       rate is 1,843 symbols per 1,000 cycles (1,769 in 2.0),
                       and a depth-first search runs at 424 (345). Warm rows
                       stay at 2,000 and 1,999.
Power and IR           91.6 mW at the workload (73.8 mW in the SRAMs, 4.6 mW
                       in the clock network, 9.4 mW in registers, 3.8 mW in
                       logic, 2.4 mW leakage). Static drop 5.73 mV (0.82%) on
                       VDD and 10.02 mV (1.43%) on VSS, under the 2% limit,
                       with the feed points of 2.0.
Timing                 Worst setup +47.4 ps at SS and worst hold +3.6 ps at FF
                       in ``func``, +4.5 ps in ``shift``.
=====================  ==========================================================

The insertion delay of 2.1 is given below at each corner, from the
project's clock report on the sign-off extraction (run pse4-route-004).
The ``clk`` tree has 11,102 register sinks and 18 SRAM clock pins, and
``pclk`` has 74 register sinks.

=========  =====================================  ==========================
Corner     ``clk`` registers, min / mean / max    ``pclk`` registers, mean
=========  =====================================  ==========================
SS         242.6 / 252.5 / 263.6 ps               62.6 ps
FF         136.3 / 146.0 / 156.9 ps               34.3 ps
TT         174.4 / 184.2 / 195.2 ps               44.7 ps
=========  =====================================  ==========================

The 879 ``clk`` port registers lie within 11.5 ps of their own mean at SS
(250.6 ps), 7.7 ps at FF and 9.5 ps at TT, and the 64 ``pclk`` port
registers within 0.6 ps. The sign-off command, which measures against the
mean arrival of every ``clk`` register, reads 10.4 ps. The limit is 30 ps.
The SRAM clock pins arrive 237.8 to 283.6 ps at SS.

The port budgets of section 5 are unchanged. The inputs meet hold at FF
with +3.6 ps (``apb_pwdata[4]``) after 1,006 hold cells at the input ports, of 3,435 in all,
and paths between registers with +4.5 ps, so the chip must still time
the block's inputs and outputs flat before it takes the views' hold
figures as final. The reset sequence, the producer
rules and the estimates of 2.0 hold unchanged.

14 Release 2.2
==============

Release 2.2 is ``pse4`` 2.1 with a clock gate in front of each SRAM and
clock gates on the version manager's valid maps (specification, section
12.7). It keeps the outline, pins, feed points, scan chains, registers and
port budgets of 2.1 and is laid out again in the same outline. Its
hand-off folder is ``build/handoff-2.2/`` and its committed views are in
``views_pse4/``; 2.1 rebuilds with ``make pse4-final PSE4_RELEASE=2.1`` in
``build/pse4-2.1`` and its files are listed in
``runs/release-2.1.manifest.txt``. The figures below come from run
release-2.2, which equal those of run pse4-route-005 on the same layout.
The changes that the chip sees are listed below.

=====================  ==========================================================
Item                   Change from 2.1
=====================  ==========================================================
Outline, pins          Unchanged. The LEF differs only in the obstructions that
                       the new routing draws.
Grid                   Same straps and feed points. The rails' via stacks to
                       M5 sit on the M4 tracks, and the strap pair at x =
                       120 um has none between the macro rows.
Registers, function    Unchanged, ``ID`` still reads ``0x5053_0204``. A macro's
                       read data hold while its clock is stopped, which no
                       output shows.
Power                  54.7 mW at the workload (91.6 mW in 2.1): 39.9 mW in
                       the SRAMs, of which 27.0 mW is the limits' fixed
                       power, 3.9 mW in the clock network, 7.1 mW in
                       registers, 3.7 mW in logic and 2.4 mW leakage.
IR drop                Static drop 2.95 mV (0.42%) on VDD and 5.05 mV (0.72%)
                       on VSS, against 0.82% and 1.43% in 2.1.
Timing                 Worst setup +40.5 ps at SS and worst hold +4.0 ps at FF
                       in ``func`` (``apb_pwdata[3]``), +4.3 ps in ``shift``.
Test                   In shift every SRAM clock runs, as in 2.1, because the
                       gates' test enable is ``scan_en``. In capture the SRAM
                       clocks follow their chip enables.
=====================  ==========================================================

The insertion delay of 2.2 is given below at each corner, from the
project's clock report on the sign-off extraction (run pse4-route-005).
The ``clk`` tree has 11,102 register sinks, 18 SRAM clock gates and 167
other clock gates, and ``pclk`` has 74 register sinks.

=========  =====================================  ==========================
Corner     ``clk`` registers, min / mean / max    ``pclk`` registers, mean
=========  =====================================  ==========================
SS         242.0 / 250.4 / 269.8 ps               66.5 ps
FF         137.3 / 145.5 / 159.6 ps               36.0 ps
TT         175.6 / 183.3 / 198.9 ps               47.1 ps
=========  =====================================  ==========================

The 879 ``clk`` port registers lie within 12.2 ps of their own mean at SS,
7.6 ps at FF and 9.8 ps at TT, and the 64 ``pclk`` port registers within
0.4 ps. The sign-off command reads 11.1 ps; the limit is 30 ps. The SRAM
clock pins arrive 252.3 to 289.4 ps at SS. The inputs still meet hold at
FF with only +4.0 ps, so the chip must time the block's inputs and
outputs flat before it takes the views' hold figures as final.
