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
on ASAP7 with a 1.2:1 outline, wider than tall, which is fixed at RTL freeze.
The first estimate is 210 x 175 um (specification, section 10.1), and the
outline in the handed-off LEF is the one that holds. Its ports and registers
are given in the interface specification (doc/interface.rst), and its design
in the specification (doc/spec.rst).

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

The block is signed off when one sign-off run passes at its level. Until
then, the views come from the best routed database, the README says that the
block is not signed off, and each open item stands in ``signoff/pending``
with its figure.

3 Clocks and resets
===================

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

Each reset is synchronized inside the block, which asserts it at once and
releases it on its own clock. The chip balances its ``clk`` to the block's
pin with the block's clock insertion delay, which the timing reports give.
Inside the block the port registers on all four edges are clocked within
30 ps of their mean.

4 Reset sequencing
==================

Apart from the synchronizers, every flop of the block has a synchronous
reset, so a reset takes effect on clock edges. At power-up both clocks must
run while ``rst_n`` and ``presetn`` are low, long enough for the synchronized
resets to reach every flop, and the chip must not act on the block's outputs
before then. The number of cycles is fixed with the RTL. The two resets can
be released in either order.

After a core reset the engine is in the load phase, with both lambdas at 0.
The normal start of a tile is therefore as follows:

#. Write ``LAMBDA``. A value written before the first cost of the first
   superblock is active for that superblock.
#. Send the 256 rows of the tile's base CDFs on the context load port.
#. Send candidate records once ``cand_ready`` rises.

A core reset alone drops every branch, queued record and decision, and
leaves the contents of B0 in place. The encoder core must treat every decide
that has not returned a decision as lost, and restart the tile with a context
load.

An APB access that needs the core completes with ``apb_pslverr`` while the
core is in reset and for two ``pclk`` edges after ``rst_n`` rises, including
an access that was already waiting when the reset came. Software must check
``apb_pslverr`` and repeat such an access. An APB reset alone leaves the core
running and keeps the lambdas, and a write that was waiting for the core
takes full effect or none.

5 Port budgets
==============

Every port is registered at the block edge, so the block's share of each path
is one flop and a short wire. The chip's share of each path is given below as
the input and output delay at the block's pin.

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

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF
on each output. A weaker driver or a larger load must be timed again at the
chip level.

6 Pins, layers and keep-out
===========================

The pin edges are given below. The pin positions within each edge are in the
LEF.

=======  ======================================================================
Edge     Ports
=======  ======================================================================
West     Candidate stream
North    Context load and store
East     Decision stream
South    APB, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
         ``scan_out``
=======  ======================================================================

The block uses M1 to M7 for signals and M8 and M9 for its power grid alone,
with its supply pins on M9. The chip routes no signal over the block.

A 25 x 25 um keep-out in the north-east corner of the outline is left for the
chip's process and thermal monitor. The block has no cells, macros, pins or
wires there on any layer, and its grid has a hole there. The chip places the
monitor in the keep-out and reaches it across the north or east edge of the
outline only.

7 Power and IR drop
===================

The block is fed at the chip's bump sites. Each rail's bumps are 50 um apart,
and each bump feeds the block's M9 straps under its 16 um pad. The block's
own static drop is at most 2% of the supply on each rail, counted from those
feed points. It is judged at 1.5 mW for each of the 18 SRAMs and at the
cells' power under the workload's activity, as given in the IR report.

The drop of the chip's grid up to the bump sites adds to the block's own, so
the chip's limit for these supplies is shared between the two levels. The
chip keeps its own drop to the feed points within its total limit less the
block's 2%. The block's IR result holds only for feeds at the bump pitch
above. Where the chip's bump map places them differently, the block's IR run
is repeated with the chip's sites.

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
The encoder core must not make ``dec_ready`` wait for ``cand_ready``, because
the block can stop taking candidates until a decision is taken.

9 Scan
======

The scan ports are ``scan_en``, ``test_mode``, ``scan_in[S-1:0]`` and
``scan_out[S-1:0]`` on the south edge. The chain count ``S`` is set at the
first synthesis so that no chain exceeds 560 flops, and the LEF and netlist
carry it. The ``clk`` flops and the ``pclk`` flops are on separate chains,
which shift on their own clock pins at 100 MHz with ``scan_en`` and
``test_mode`` high. The clock gates take their test enable from ``scan_en``.
The SRAM macros are not on any chain. The order of the flops on each chain
follows from the stitched netlist.
