..
   ---------------------------------------------------------------------
   spec.rst  Specification of the pse block
   ---------------------------------------------------------------------

==========================================
Hitching-PSE specification
==========================================

1 Design
========

Hitching-PSE is the partition-search rate engine of one AV1 encoder core. It
sits between mode decision and the entropy coder. It takes candidate symbol
records, prices every symbol with the adaptive CDFs that the entropy coder
would use, adapts those CDFs separately for each candidate branch, and
chooses the winning partition at each level from 128x128 (level 0) down to
8x8 (level 4). The writes of losing branches are discarded and those of the
winners are kept, so the CDF state always follows the chosen partition.

The block is one flat level named ``pse`` with top module ``pse``, built on
ASAP7. It closes at 900 MHz (1.111 ns) at SS, 0.63 V and 100 C. The plan is
about 50,000 standard-cell instances as placed and 18 SRAM macros of the
``fakeram_256x64`` shape. The nine CDF banks were first drawn around the
256x128 shape, which the memory release has withdrawn, and each bank is now
an address-shared pair of 256x64 macros with the same latencies and
throughput. No ``fakeram_256x128`` view, instance or reference may exist
anywhere in the build, and the build fails if one survives.

The sizing parameter ``LANES`` is accepted from 3 to 6 and is set to 3 by
the rule of section 9.4. The block retires ``LANES``/2 single-row symbols per
cycle, which is 1.5 at three lanes, and a candidate beat carries ``SLOTS`` =
ceil(``LANES``/2) = 2 records. The cell counts that set ``LANES`` are recorded
in runs/ (synth-001 and place-003).

The ports, the record, row and decision formats, the registers and the
outcome of requests that meet on one resource are given in the interface
specification (doc/interface.rst). This document gives the design behind
them.

2 Units
=======

The units are listed below. Each is one module in a file of its own under
rtl/.

=================  ==================  ==========================================
Unit               Module              Work
=================  ==================  ==========================================
Dispatch           ``pse_dispatch``    Candidate input register, branch-to-lane
                                       table, one input FIFO per lane, routing
                                       of records, hold of opening records
Lane (``LANES``)   ``pse_lane``        Lookup request, read mux, adaptation,
                                       rate, forwarding, write request, rate and
                                       distortion accumulation
Version manager    ``pse_version``     Bank tags and states, eight 256-bit valid
                                       maps, lane views, newest-version select,
                                       allocation, rollback, re-tag, merge
                                       engine
Bank (9)           ``pse_bank``        Port arbiter and mux of one bank pair
Cost unit          ``pse_cost``        One lambda multiplier per lane, pending
                                       and active lambda, best cost and split
                                       sums per level, decision FIFO and output
                                       register
Context port       ``pse_context``     Load of base rows into B0, store of B0 at
                                       the end of a tile
APB and counters   ``pse_apb``,        Registers, counters, latency monitors,
                   ``pse_counters``    crossings
=================  ==================  ==========================================

SRAMs, clock gates and synchronizers are instantiated only through wrappers:
``pse_sram`` (the two macros of a bank), ``pse_clock_gate`` (the
``ICGx1_ASAP7_75t_L`` cell with SE on ``scan_en``), ``pse_sync`` (two flops)
and ``pse_reset_sync``.

The lambda multipliers and the rate adders may use an alternating-polarity
carry-save tree built on the kit's full adder, whose outputs are inverted
(Meier, Rutenbar and Carley, "Inverse Polarity Techniques for
High-Speed/Low-Power Multipliers", section 3).

3 Lane pipeline
===============

3.1 Stages
----------

A lane issues one single-row symbol every two cycles. Dispatch moves a record
from the candidate input register into its lane's input FIFO in one cycle.
The lane loads the record into its input register at edge E0, from which both
latency bounds are counted. The stages that follow are given below.

=========  =====================  ==============================================
Stage      Register loaded at     Work
=========  =====================  ==============================================
L lookup   E1, request register   The row indexes the valid maps of the banks in
                                  the view, the newest valid bank is chosen, and
                                  the row's bit in the own trial bank's map is
                                  set
Q request  E2, macro inputs       Bank arbiter and port mux, wire to the pair,
                                  read sampled
R read     E3, read register      Macro output through the lane's 9:1 read mux
A adapt    E4, forward register   Rate and adaptation from the read register,
           and write request      the forward register or the write-hold
                                  register
W write    E5, macro inputs       Bank arbiter and wire, write sampled into the
                                  own trial bank
=========  =====================  ==============================================

The rate and the accumulators run two stages behind stage A, outside the
forwarding loop. A two-row symbol takes two issue slots.

3.2 Read and write schedule
---------------------------

With lookups two cycles apart, reads of the trial bank fall on E2 plus even
offsets and writes on E5 plus even offsets, so in steady issue they never
meet. A hit is read, adapted and written by E5, one cycle inside the bound of
six.

A record that arrives after a gap can put its read in the cycle of its
predecessor's write. The read then goes first, and the write waits one cycle
in the write-hold register and is written at E6. No read can follow in the
next cycle, because the lookups of one lane are at least two cycles apart.

A symbol whose read was sampled before its predecessor's write takes the row
from the forward register or the write-hold register when the rows match. A
symbol on the same row two cycles behind its predecessor therefore reaches
stage A with the predecessor's result already in the forward register. The
adaptation from the registered row to the forward register is a loop of one
cycle and must fit in one stage. The valid bit is set at stage L, so a later
lookup already sees the row in the trial bank.

A miss reads an ancestor bank or B0 instead of the trial bank, on the same
schedule when that bank is free. It may spend up to three further cycles on a
second lookup cycle or a wait for a shared bank, and without contention from
other requests it is written by E9.

When a lane's read is delayed by a bank wait or a second lookup cycle, the
lane stalls the lookups behind it by as many cycles, so that any two reads of
one lane stay at least two cycles apart. The forward register and the
write-hold register then cover every overlap of a read with an earlier write.
The stall holds the next record in the input FIFO, ahead of the input
register, so a stalled hit is still written by E6 after it enters the input
register. Note that this puts the bank grant of stage Q on the load enable of
the input register.

4 Banks and versions
====================

4.1 Banks
---------

Each bank is an address-shared pair of ``fakeram_256x64`` macros with one
address, chip enable and write enable. Bits 63:0 of a row are held in one
macro and bits 127:64 in the other. The macro returns the old data during a
write and drives X when it is not enabled, so read data is registered in the
cycle it appears and is never used later.

Bank B0 holds the superblock-entry state and is always valid. Banks B1 to B8
form the delta pool. Each pool bank has a 256-bit valid map in flops, a
state, a level, an owner lane and an age. Its states are given below.

===========  ===================================================================
State        Meaning
===========  ===================================================================
free         In no view, map clear
open         Trial bank of an open branch, read and written only by its lane
closed       Bank of a branch that has ended and is undecided, including a SPLIT
             branch whose children run
committed    Bank of a decided winner, re-tagged as a child of its parent
===========  ===================================================================

4.2 Views and reads
-------------------

The view of a branch is a mask of banks, set when the branch opens. Its order
is the branch's own trial bank first, then the banks of its ancestor chain
newest first, then B0. Each SPLIT ancestor ranks below the winners already
re-tagged into it, and a newer child ranks above an older one. A read returns
the row from the first bank in this order whose valid bit is set.

A bank that is freed leaves every view in the cycle in which its map is
cleared, so a bank handed to a new owner is never read through an old view.

An open trial bank is read and written only by its own lane, so hits never
wait for a bank. Shared banks (closed ancestors, committed winners and B0) are
written only by the merge engine and the context load. When several lanes ask
one shared bank for the same row in the same cycle, a single read serves all
of them, because every lane's read mux sees every bank. The candidates of one
block start on the same rows and miss into the same bank, and this keeps them
from being served one row per cycle.

4.3 Branches
------------

A branch opens with its first record. Dispatch binds it to a free lane, and
the version manager gives it a free pool bank as its trial bank. A record that
opens a branch is held in dispatch until its parent branch has closed, with
its last write retired, and every earlier decide has finished its rollback
and re-tag. Only then is the view of the new branch set. The hold is
backpressure and not an error.

The record with ``end`` closes its branch once the branch's last write has
retired, and the lane is then free. A SPLIT branch keeps its bank while its
children run.

A decide takes effect in stream order. It waits until every record accepted
before it, queued ones in every lane included, has been written and
accumulated, and until any merge that reads or writes a bank of its block has
finished. It does not wait for records that have not been accepted. A branch
of the decided level whose end does not precede the decide in stream order is
closed as a loser and sets error bit ``FORCED``. Undecided branches of deeper
levels are closed as losers in the same way. The cost unit then names the
winner.

The banks of the losers, and the committed children of a losing SPLIT branch,
are cleared in one cycle and freed. The winner's bank is re-tagged as a child
of its parent, which is the SPLIT branch above or, at level 0, the superblock
root whose own bank is B0. A winning SPLIT branch takes its committed children
along in their order.

4.4 Merge
---------

When fewer than ``LANES`` pool banks are free, the merge engine folds the
oldest committed child into its parent. It copies each valid row of the child
to the parent, one row a cycle, and then clears the child's map and frees the
bank. The child stays visible, ahead of its parent, until its map is cleared.
No bank is freed while a merge reads or writes it.

The oldest child is folded first because every newer sibling ranks above it.
Folding a newer child first would leave an older child's copy of the same row
ahead of the parent, and a read would return the older row.

A superblock end without ``store`` folds the root children into B0 in the
background. The views of the next superblock's branches hold those children
until the fold has ended.

4.5 Model checking
------------------

The message-level protocol (open, read, write, close, decide, re-tag, merge,
store) and the lane pipeline against the valid maps are model-checked before
``pse_version`` and ``pse_lane`` are written, at the smallest sizes at which
requests collide. The models check bank ownership, the row that every read
returns against a reference in stream order, the order of decisions and
freedom from deadlock. ``make model`` runs them, outside CI. The stream-order
decide and the hold of opening records in section 4.3 and the lane stall in
section 3.2 are the rules under which they pass, and each counterexample
found on the way is kept as a testbench case.

5 Producer rules and the pool
=============================

The encoder core keeps the rules below, and the interface specification
(section 3.4) lists the error bit of each.

* Records of one branch arrive in order.
* The children of a SPLIT branch follow its end.
* A tag is unique among the undecided branches of its level.
* At most ``LANES`` branches are open and at most 8 are undecided at once,
  SPLIT ancestors included.

A record that breaks a rule is dropped, sets its sticky error bit and is
counted, and the engine stays live.

The eight pool banks serve the whole stack of a superblock. Depth-first
search with the SPLIT candidate first holds at most four SPLIT ancestors above
an 8x8 block (levels 0 to 3) and four candidates of that block, which fills
the pool. While the winner of the previous 8x8 block still holds a bank, the
fourth candidate of the next block can open only after that winner's fold has
freed one. The bank count is fixed by the requirements, so this limit stays.
It has three consequences:

* The producer should send the shortest candidate of an 8x8 block last, so
  that the wait falls on the least work.
* With ``LANES`` above 4 the two deepest levels still admit only 8 less the
  number of undecided ancestors, and the extra lanes serve the upper levels.
* The sustained rate is measured on warm rows (section 9.1), and the rate of
  a depth-first workload is reported beside it together with this cause.

6 Records, costs and lambda
===========================

Branch end, split, decide, superblock end and store are flags on a record and
take no candidate slot of their own. A record with ``nsymbols`` = 0 carries
rate and distortion only and makes no CDF access.

Record bits 92:85 carry the block index within the superblock, which is the
Z-order index of the block's top-left 8x8 unit (0 to 255). The decision
record copies the block index of the record that carries the decide. The
engine never counts blocks, so a superblock clipped at the picture's right or
bottom edge, whose outside blocks are never sent, still gets the right index.

A branch accumulates its rate in 28 bits and its distortion in 32 bits, both
saturating. Its cost is distortion plus lambda times rate plus, for a SPLIT
branch, the winning costs of its child blocks, kept to 40 bits saturating.
Lambda is 16 bits.

From release 1.1 on, the cost unit reports every saturation of a cost. It
flags the cycle in which it stores a clipped value: a lane's formed cost
(bits 44:40 of the formed sum not zero), a split sum to which a winner is
added (the carry out of the 40-bit add), or a total in the winner search
(bit 40 of the registered sum). The core registers hold the OR of these
flags in the sticky ``SATURATED`` bit of ``STATUS``, which a clear of
``ERROR_CLEAR`` bit 6 or a core reset takes back, with a clip winning over a
clear in the same cycle (interface specification, section 6.1). The change
was made as an ECO on the routed 1.0 block (run eco1-001).

A lambda written over APB goes into a pending register. It becomes the active
lambda only between superblocks, after the level-0 decide with ``sb_end`` has
formed its cost and before the first cost of the next superblock is formed.
The time from a core reset to the first cost after it also counts as between
superblocks. Every cost of one superblock is therefore formed with one
lambda.

7 Tile phases
=============

The engine works a tile in three phases. The load phase follows a core reset
or a store. The context load port writes the 256 rows of B0 while
``cand_ready`` is low, and the run phase begins after the last row. In the run
phase records are accepted and ``ctxld_ready`` is low.

A record with ``store`` starts the store phase. Dispatch takes no beat after
the one that carries it, the decide completes as usual, all root children are
folded into B0, and the 256 rows of B0 stream out on the context store port
in address order. The load phase follows. No record can open a branch during
the store, and no load can reach B0 before the store has read it.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. Their periods by mode are given
below.

=========  ============  =============  ==============
Clock      Pin edge      Mode func      Mode shift
=========  ============  =============  ==============
``clk``    south         1.111 ns       10 ns
``pclk``   south         10 ns          10 ns
=========  ============  =============  ==============

Setup uncertainty is 33 ps and hold uncertainty 8 ps on both clocks in both
modes. Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift``
holds both at 1 by case analysis. Setup is signed off at SS and hold at SS and
FF. The derate is 5% on cells and wires and 10% on the SRAM views, which
exist for the typical corner only.

Each SRAM is clocked by a buffer of its own beside its clock pin, in the end
of the pair's channel that is kept free of other cells. The buffer is fed
from the net one level above the nearest leaf driver of the register tree,
so the SRAM clock has the registers' depth and a nominal offset of 0 from
the registers that launch into it. The offset follows from the budget below,
with the SRAM view's figures and the FF and SS readings of run route-004.

===========================================  ==============  ===============
Quantity                                     FF              SS
===========================================  ==============  ===============
SRAM input hold, with the 10% derate         55 ps           55 ps
Hold uncertainty                             8 ps            8 ps
Launch flop clock to output (SDFHx1)         about 30 ps     about 65 ps
Shortest logic from a flop to an SRAM pin    about 15 ps     about 30 ps
Write path setup slack at the SRAM pins      n/a             +180 ps
Read path setup slack from the SRAM outputs  n/a             +406 ps
Measured SRAM clock offset, 18 macros        -19 to +11 ps   -23 to +17 ps
===========================================  ==============  ===============

A positive offset means that the SRAM clock arrives ahead of the mean
arrival of its launch registers. The shortest path into an SRAM pin arrives
about 45 ps after its launch edge at FF, and the pin needs 63 ps after the
SRAM's edge, so a lead of about 20 ps at FF would meet every SRAM hold
without cells. The write paths' slack at SS would allow a lead of up to
about 150 ps, and the read paths gain what the write paths lose. The buffers
of the north-row banks (B0 to B3) and of B8 are fed from tree nets up to
79 um away, so their clocks come up to 19 ps after the registers at FF, and
about 550 hold cells at the SRAM inputs make up the rest. A tap one level
higher gave 1,899 hold cells in all, against 2,682, but left one gcell
edge of global routing over capacity, so the tap stays one level above the
leaves.

8.2 Resets
----------

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes through
a two-flop ``pse_reset_sync`` into its own domain, which asserts at once and
releases on the domain's clock. All other flops use synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. The synchronized reset
is re-registered inside each unit to keep its fanout off the stage budgets.
What each reset alone does at the ports is given in the interface
specification (section 8).

The core-in-reset flag of the ``pclk`` side comes from a ``pse_reset_sync``
that ``rst_n`` asserts asynchronously and ``pclk`` releases. A core reset
pulse of any length, even one shorter than a ``pclk`` period, therefore
reaches the APB side, which completes with ``apb_pslverr`` any access that
the core has not executed. Accesses that need the core also complete
with ``apb_pslverr`` until the released flag has passed a second two-flop
synchronizer in ``pse_apb``. The interface specification (section 8) gives
the last such edge and the response to an access that the core executed
before the reset.

The core leaves reset about two ``clk`` cycles after ``rst_n`` rises, which
can be before the ``pclk`` side has lowered a dropped request. The core's
request synchronizer and the register that detects the request edge are
reset high, so a request still high at release is never taken as a new one.

An APB reset alone lowers the request and keeps the address and data
registers of the crossing, so a request that the core has already seen takes
full effect and one it has not seen takes none. After an APB reset the
``pclk`` side raises a new request only when the synchronized acknowledge is
low.

8.3 Clock domain crossings
--------------------------

Every crossing is listed below. No other signal passes between ``clk`` and
``pclk``.

========================  ===========  ===========================================
Signal                    Direction    Scheme
========================  ===========  ===========================================
``rst_n``                 to ``clk``   ``pse_reset_sync``
``presetn``               to ``pclk``  ``pse_reset_sync``
Core in reset             to ``pclk``  ``pse_reset_sync``, asserted by ``rst_n``,
                                       released by ``pclk``
Access request            ``pclk`` to  ``pse_sync``, four-phase, the core acts
                          ``clk``      only on a rising request
Address and write data    ``pclk`` to  Register held stable while the request is
                          ``clk``      high
Access acknowledge        ``clk`` to   ``pse_sync``, four-phase
                          ``pclk``
Read data                 ``clk`` to   Snapshot register loaded before the
                          ``pclk``     acknowledge rises, held while it is high
========================  ===========  ===========================================

The reset values on both sides are chosen so that a reset of either domain
alone never creates a request edge. The held address, write data and
snapshot paths are sampled only behind the synchronized handshake. They are
constrained by a maximum delay rather than cut, so that the data is known to
settle within the two synchronizer cycles of the handshake. ``ID`` is
answered in the ``pclk`` domain and does not cross.

9 Budgets
=========

9.1 Throughput
--------------

Each lane retires a single-row symbol every two cycles, and its trial bank is
busy in every cycle, with reads and writes on alternate cycles. Dispatch
accepts ``SLOTS`` records per cycle when their lanes have room, and control
rides on records as flags. Misses, merges, the store and context loads use
the shared banks, which carry no lane writes. The sustained rate of
``LANES``/2 symbols per cycle is therefore the rate on rows already in the
trial banks, and it is measured there. The specification's limit is at least
498 symbols per 1,000 cycles for each lane.

Partition-search traffic runs below this rate, because every branch starts
with an empty trial bank, the candidates of a block miss into one
single-port bank, and leaf blocks wait for folds (section 5). The testbench
reports the rate of a depth-first workload as a figure of its own.

9.2 Latencies
-------------

Two latencies are fixed, and both are counted from the load of the lane's
input register. A hit is written at E5, or at E6 when its write is held, which
is within the bound of six cycles. A miss without contention is written by
E9. A dependent symbol on the same row issues two cycles after its
predecessor. The interface specification (section 9.4) defines how the
monitors measure these figures.

9.3 Timing per stage
--------------------

The clock period at SS is 1,111 ps. When 33 ps of setup uncertainty, the
launching flop's clock-to-output (about 65 ps for ``SDFHx1``), the capturing
flop's setup (about 25 ps) and the 5% OCV on the path are taken off, about
0.94 ns remains for logic and wire in a stage between flops, and about
0.91 ns in a stage into the SRAM inputs. The first issue of this table gave
1.0 ns and 0.95 ns, without the clock-to-output. The SRAM's clock-to-output
is 218 ps and its input setup 50 ps in its typical-only view, and 240 ps and
55 ps with the 10% derate. The SRAM figures are estimates, because no SS
view of the macro exists. The budget of each pipeline stage follows below.

=====  ======================  ====================  ===========  ================================
Stage  Path                    Fixed part            Logic and    Main contents
                                                     wire
=====  ======================  ====================  ===========  ================================
L      input register to       flop clock-to-output  0.94 ns      8-bit row fanned out to eight
       request register                                           256:1 selects, 9-way priority
Q      request register to     SRAM setup 55 ps      0.91 ns      Bank arbiter, 136-bit port mux,
       macro inputs            (estimate)            (estimate)   up to 150 um of wire
R      macro outputs to read   SRAM clock-to-output  0.76 ns      Up to 200 um of wire, 9:1 mux
       register                240 ps (estimate)     (estimate)   of 128 bits
A      read, forward or        flop clock-to-output  0.94 ns      Eight 15-bit update slices and
       write-hold register                                        the counter
       to forward register
W      write request register  SRAM setup 55 ps      0.91 ns      Bank arbiter, 136-bit port mux,
       to macro inputs         (estimate)            (estimate)   up to 150 um of wire
=====  ======================  ====================  ===========  ================================

Stage R is the tightest. Long paths are fixed in the RTL at the first
placement, before any tool setting is tuned. LVT is used without restriction,
and SLVT only on critical paths, for at most 28% of the cells.

9.4 Size and lane count
-----------------------

The estimate below guides the first synthesis.

========================================  ========  ========
Unit                                      Flops     Cells
========================================  ========  ========
Dispatch                                  2,400     7,000
Lanes (4)                                 3,000     18,000
Version manager                           2,300     16,000
Banks (9)                                 300       5,000
Cost unit                                 500       3,000
Context, APB, counters                    1,000     3,000
Buffers and clock tree after placement              5,000
Total                                     9,500     57,000
========================================  ========  ========

The version manager is the largest unknown. Its 32 selects of 256:1 (four
lanes, eight maps) take about 5,500 cells, since ASAP7 has no two-input
multiplexer cell, and each map bit needs its own set and clear logic.

``LANES`` is set to the value from 3 to 6 whose first synthesis comes nearest
to 50,000 instances as placed. Each lane brings at least 5,900 cells at the
estimate (4,500 in the lane and 1,400 of the version manager's selects). At
57,000 cells for four lanes, three lanes would give about 51,000 and come
nearer, for a target of 1.5 symbols per cycle with ``SLOTS`` still 2. The
choice is made on the measured count and recorded in runs/.

The first synthesis gave 59,202 cells at four lanes (69,297 instances as
placed) and 49,074 at three, so ``LANES`` is 3. With the later timing
changes the three-lane build has 52,312 cells and 59,774 instances as placed
(run place-003), 20% above the 50,000 of the plan, while four lanes would
give about 72,000. The excess lies mainly in the cost unit, which holds a
multiplier per lane and the best cost and split sums of every level, and is
three times its estimate.

10 Floorplan and clocking
=========================

10.1 Outline
------------

The first outline follows from the estimate as shown below.

=================================  ==============================================
Item                               Value
=================================  ==============================================
Macro                              16.72 x 42.0 um = 702 um2
Macro area                         18 x 702 um2 = 12,640 um2
Scan flops                         9,500 x 0.36 um2 = 3,400 um2 (estimate)
Other cells                        47,500 cells, about 3,400 um2 (estimate)
Core at 53% utilization            (12,640 + 6,800) um2 / 0.53 = 36,700 um2
Outline at 1.2:1                   210 x 175 um
=================================  ==============================================

The outline is recomputed from the first synthesis and fixed at RTL freeze.
Of the 36,750 um2, the macros take 12,640 um2, the nine bank channels 3,780
um2 (10 x 42 um each) and the keep-out 625 um2. The estimated cells fill 35%
of the remaining 19,700 um2, and rows shorter than 14 um beside a macro are
blocked because they get no taps. This margin is kept for the read-path
wiring, where congestion is expected.

10.2 Macros and units
---------------------

Every ``fakeram_256x64`` has all its pins on its west edge on M4 and blocks M1
to M4. The two macros of a bank sit side by side, the west one mirrored (MY),
with their pin edges facing a 10 um routing channel that holds no cells. A
bank is 43.4 um wide and 42.0 um tall.

The macros form a C shape. Four banks make a row along the north edge, with B0
nearest the centre, directly under the context pins. They take 173.8 um of the
185 um west of the keep-out. Four banks make a row along the south edge, two
on each side of a gap of up to 36 um at its centre for the APB, scan, clock
and reset pins. The ninth bank sits in the east of the 91 um centre band,
under the east end of the north row, because the keep-out takes the place of
a fifth column in that row. The 49 um of the east edge below it hold the
decision pins.

Dispatch sits at the west edge by the candidate pins, the cost unit at the
east by the decision pins, the valid maps of the version manager at the
centre, and the lanes between them. Wires over a macro use M5 to M7.

A 25 x 25 um keep-out in the north-east corner is reserved for the chip's
process and thermal monitor. It holds no cells, macros, pins or wires on any
layer.

10.3 Pins
---------

The pins of each edge are listed below. ``S`` is the number of scan chains.

=====  ==================================  ========  =======================  =========
Edge   Interface                           Pins      Span                     Spacing
=====  ==================================  ========  =======================  =========
West   Candidate stream                    260       91 um of the centre      0.35 um
                                                     band
North  Context load and store              276       Centred on B0, west of   0.67 um
                                                     the keep-out, 185 um     or more
East   Decision stream                     66        49 um below the ninth    0.74 um
                                                     bank
South  APB, ``clk``, ``rst_n``, test       87 + 2S   Centre gap, up to 36 um  0.28 um
                                                                              at S = 20
=====  ==================================  ========  =======================  =========

The west and east pins stay within the centre band, because the macro rows
block M4 at those edges. No pin lies in the keep-out.

10.4 Power grid and IR drop
---------------------------

The grid uses M1 and M2 rails along the rows, M5 and M6 straps, M7 straps
spaced to leave signal tracks, and M8 and M9 for power alone. The supply pins
are on M9. M5 straps cross each macro to reach its M4 supply stripes, and the
grid has a hole at the keep-out.

Static IR drop must stay under 2% of the supply on each rail, which is 14 mV
at the 0.7 V typical supply. It is judged at 1.5 mW for each SRAM, 27 mW for
the 18 macros, plus the cells' power at the workload's activity. A bank
draws 3.0 mW on its 43.4 x 42.0 um footprint, about 1.6 W/mm2, so M8 and M9
are widened over the macro rows.

The grid is fed at the chip's bump sites. Each rail's bumps are 50 um apart,
and each bump feeds the M9 straps under its 16 um pad, not the whole length
of a strap. Over 210 x 175 um this gives about 4 x 3 bump sites per rail
(estimate until the chip's bump map is known). The M9 strap pitch of each rail
must put at least one strap under every pad. A bump whose 50 x 50 um share
lies over a macro row feeds up to 50 x 42 um at 1.6 W/mm2, about 3.4 mW or
4.9 mA at 0.7 V, before the cells' share. The drop is checked on the first
floorplan.

The sign-off power and IR runs form each SRAM's power from two parts. The
first is the power of the macro's typical Liberty view at the workload's
activity, which is 2.58 mW for each SRAM in run release-1.0 (2.42 mW
internal, 0.13 mW leakage and the rest in switching of its pins). The
second is the 1.5 mW per active SRAM of this section, which the sign-off
configuration adds to each instance. The two overlap, since both stand for
the macro's own consumption, so the sum of 4.08 mW for each SRAM is a
pessimistic figure. The drop at each of these loads is listed below, from
``make ir-final`` on the released block, with the cells at their own power
at the workload (13.9 mW) in both cases.

===========================================  ===========  ===========  ==========
SRAM load                                    VDD          VSS          Power
===========================================  ===========  ===========  ==========
Liberty power plus 1.5 mW, as in sign-off    5.35 mV,     10.44 mV,    87.3 mW
                                             0.76%        1.49%
1.5 mW for each SRAM alone                   2.18 mV,     4.13 mV,     40.9 mW
                                             0.31%        0.59%
===========================================  ===========  ===========  ==========

The flow's analysis takes the resistances of M8 and M9 from
``flow/layer_rc.tcl``, and sign-off takes the kit's, so its first row is
compared with the sign-off figure in run release-1.0. Every SRAM figure
here is an estimate, because the macro has an abstract view and a
typical-only Liberty model with no measured power.

10.5 Clock trees
----------------

The ``clk`` tree starts at the south pin and runs a trunk to the centre. It is
balanced so that the port registers on all four edges arrive within 30 ps of
their mean. The SRAM clock pins hang on the register tree and not on a tree of
their own, so stages Q, R and W see the same insertion delay as the lane
registers. Flops and clock buffers are LVT. ``pclk`` has its own small tree in
the south-west, next to the pin gap.

10.6 Scan
---------

The block has full scan and clock gating. Flops are swapped for scan flops
after the floorplan, and the chains are stitched by location after global
placement. The chain count ``S`` is set at the first synthesis so that no
chain exceeds 560 flops, below the limit of 600, which at the estimate of
9,500 flops means at least 17 chains. The ``pclk`` flops form chains of their
own. No chain mixes clocks or ends on the first stage of a synchronizer. Both
clocks shift at 100 MHz, and the SRAM macros are not on any chain.

11 Measured figures
===================

The testbench prints the figures below from its workload run.

===========================  ===================================================
Figure                       Meaning
===========================  ===================================================
``lanes``                    ``LANES`` of the build, 3 to 6
``symbol_rate_milli``        Symbols per 1,000 cycles on warm rows, over a
                             steady window of at least 4,000 cycles
``hit_latency_cycles``       Worst hit latency, at most 6
``miss_latency_cycles``      Worst miss latency without contention, at most 9
``dependent_gap_cycles``     Dependent gap on one row, 2
``search_rate_milli``        Symbols per 1,000 cycles of the depth-first
                             workload, with its cause (section 5)
===========================  ===================================================

The latencies are read from the monitor counters over APB and cross-checked
against the port timing of decisions. Utilization, skew at the port
registers, the SLVT share, the keep-out, the pin edges, the chain lengths and
the absence of ``fakeram_256x128`` are measured by the project's own scripts.

12 Four-lane derivative pse4
============================

12.1 Differences from release 1.1
---------------------------------

``pse4`` is the 1.1 block at ``LANES`` = 4. It retires two single-row
symbols per cycle, and ``ID`` reads 0x5053_0204 (version 2, four lanes).
``SLOTS`` stays 2, so the candidate, decision, context and APB ports are
those of 1.0. The lane pipeline, the latencies (section 9.2) and the bank
protocol are unchanged, and the memories are the same nine address-shared
pairs. The differences are listed below.

==========================  ============================  ============================
Item                        Release 1.1                   ``pse4``
==========================  ============================  ============================
Lanes                       3                             4
Symbols per 1,000 cycles    at least 1,494 (498 a lane)   at least 1,992 (498 a lane)
Scan chains ``S``           20 (chain 19 on ``pclk``)     22 (chain 21 on ``pclk``)
Synthesized cells           52,312                        66,709 (run pse4-synth-001)
Flops                       9,422                         11,161
Outline                     216.108 x 180.090 um          225.828 x 188.190 um, fixed
                                                          at its RTL freeze (floorplan
                                                          document, section 7)
Dispatch                    opening and ends alone        section 12.3
                            in slot 0
Bank B0 lane write port     connected                     tied off (section 12.4)
==========================  ============================  ============================

The chain count follows from the first synthesis. Of the 11,161 flops, 70
are on ``pclk`` and form chain 21. The other 11,091 fill 21 chains of at
most about 530 flops, below the planned 560 and the limit of 600.

The sources of ``pse4`` are the 1.0 sources with the 1.1 patches and the
patches of ``pse4`` applied to a copy, so that one RTL serves all three.
Each patch and its reason is listed below.

==============================  =============================================================
Patch                           Change and reason
==============================  =============================================================
``pse4/pse4-lanes.patch``       ``LANES`` = 4 and ``SCAN_CHAINS`` = 22 (section 11 of the
                                plan, chain count from the first synthesis)
``pse4/pse4-bank0.patch``       Lane write port of B0 tied off (review finding R15)
``pse4/pse4-dispatch.patch``    Beat pairing, lane handover and the version manager's held
                                open (review finding R16)
``pse4/pse4-decide.patch``      Winner search from the drain and a root fold that waits for
                                the lanes' reads of B0 (section 12.6). From release 2.1.
``pse4/pse4-ranges.patch``      Reads by an index that can pass the end of its array take a
                                zero-padded copy of 2^n entries, so that the RTL holds no x
                                there (run pse4-rtl-001). From release 2.1.
``pse4/pse4-gates.patch``       A clock gate in front of each SRAM, enabled by its pair's
                                chip enable (section 12.7). From release 2.2.
``pse4/pse4-power.patch``       Clock gates on the version manager's valid maps, one for
                                each group of 16 rows (section 12.7). From release 2.2.
==============================  =============================================================

The patches apply after the 1.1 patches in the order bank0, bench (the
locked bench patch), dispatch, lanes, decide, ranges, gates and power,
each made against the sources with those before it applied. Of the
patches in the table, release 2.0 applies three, release 2.1 five and
release 2.2 all seven; each release is built in a folder of its own
(``PSE4_RELEASE``).

12.2 Size
---------

The first synthesis of the 1.1 RTL at four lanes gave 65,576 cells and
10,701 flops, against the plan's 63,000 cells. With the patches of ``pse4``
it gives 66,709 cells and 11,161 flops. The cells by unit are given below
(run pse4-synth-001).

================  ========  ========  ==============  ============  ==========
Unit              1.1       Plan at   ``pse4``,       ``pse4``      Flops of
                  cells     4 lanes   first           with its      ``pse4``
                                      synthesis       patches
================  ========  ========  ==============  ============  ==========
Dispatch          4,390     7,000     5,823           5,315         1,938
Lanes             15,464    18,000    20,707          22,276        3,260
Version manager   13,997    16,000    16,443          15,914        2,740
Banks (9)         2,834     5,000     2,966           2,746         0
Cost unit         10,583    3,000     14,063          14,527        2,300
Context, APB,     2,891     3,000     2,923           2,933         917
counters
Top level         2,153               2,651           2,998         6
Total             52,312    52,000    65,576          66,709        11,161
================  ========  ========  ==============  ============  ==========

The plan's figures are the unit estimates of section 9.4 without the 5,000
buffers and clock cells that it adds after placement. The lanes grow by
the generation and bank that each operation now carries and by the closing
sums of section 12.3. The cost unit is near five times its estimate, mostly
in its four lambda multipliers (section 12.5). With the decide patch of
section 12.6 synthesis gave 66,308 cells and 11,176 flops (run
pse4-rate-001); release 2.1 with the ranges patch as well gives
67,044 cells and 11,176 flops (run pse4-route-004).

12.3 Dispatch at four lanes
---------------------------

Two slots a cycle carry exactly what four lanes consume, so a beat that
carries one record loses rate for good. At three lanes the port had a third
to spare. In ``pse4`` a record that opens or ends a branch therefore shares
its beat, and a lane takes its next branch as soon as the previous one has
been routed to it. Records are still processed in stream order, and the
rules of the interface specification (section 3.4) are unchanged.

The record in slot 0 is handled with every rule. The record in slot 1 is
taken in the same beat when slot 0 was taken and does not decide, and slot 1
holds one of the following:

* a record of an open branch, plain or an end without ``split`` or
  ``decide``, whose branch slot 0 did not end, with room in its lane's
  queue;
* a record that opens a branch, when slot 0 neither opens a branch nor
  ends one with ``split``, and the opening can be taken at once: a free lane
  with room in its queue, a free pool bank, the parent closed, fewer than
  ``LANES`` branches open and fewer than 8 undecided, and no opening in the
  cycle before.

Otherwise slot 1 waits and is handled as slot 0 in the next cycle, with
every rule. A record that breaks a rule in slot 1 is therefore dropped one
cycle later, with the same error bit. At most one branch opens per beat
and at most one every two cycles.

A lane is free for a new branch once the end of its branch has been routed
into its queue, so the new branch's records queue behind the old ones. The
version manager holds the new branch's view and trial bank until the
branch's first record enters the lane's input register, and changes the
lane's view at that edge. Every lookup of the old branch has been made by
then, because a record enters only when the one before it has left stage
L. Each operation carries its trial bank and a one-bit branch generation
through the pipeline, so the old branch's writes and its close still go to
its own bank. The rate and distortion sums move to closing registers when
the new branch starts, and the symbol rates still in flight are added to
the sums of their own generation. A lane holds the first record of a third
branch until the oldest one has closed, which a branch of one record can
cause. A lane takes no second open while its last open has not reached its
input register.

12.4 Bank B0
------------

No lane ever writes B0 (section 4.1), but in 1.0 its port took every lane's
write request and data, and synthesis kept a lane write mux in front of it.
``pse4`` ties that port off. The nine banks then synthesize to 2,746 cells
instead of 2,966. Release 1.0 keeps the port, since it costs area but
changes no function, and 1.0 is released.

12.5 Lambda multipliers
-----------------------

A branch forms its cost once, at its close. Every branch needs one opening,
and dispatch opens at most one branch every two cycles, so the sustained
rate of branch closes is at most one every two cycles, which one pipelined
multiplier of one product a cycle would serve. The closes do not come
evenly, however. Four lanes can close in the same cycle, since each lane
closes four stages behind its last record and the lanes' queues let their
last records enter together. The decide that follows waits for the last of
those costs, and a shared multiplier would form it up to three cycles
later than four multipliers do. That lowers the decision rate of blocks
whose candidates end together, so ``pse4`` keeps one multiplier for each
lane. The cost unit is the largest unit above its estimate (section 12.2).

12.6 The pool and the decides at four lanes
-------------------------------------------

The pool limit of section 5 stays. Four SPLIT ancestors and four candidates
fill the eight pool banks at the 8x8 level, so at the two deepest levels the
fourth lane adds little, and the rate of a depth-first workload is reported
beside the warm-row rate as a figure of its own, not as a target. Every
decide also drains the lanes, and with eight pool banks a decide follows at
most eight branches.

The warm-row rate of ``pse4`` is therefore measured between two decides,
on one level-0 block of eight branches, two on each lane, of 55 to 100
records. Each lane's two branches use eight rows of their own, the first
eight records of each branch in row order, and the first branches end 30
cycles apart. The window lasts 207 cycles and holds the four ends of the
first branches and the four openings of the second, in both slots. At most
800 records fit between two decides, so this window is shorter than the
4,000 cycles of section 11, and one symbol moves its rate by about 5 per
1,000 cycles. The limit itself is the warm-row rate of section 9.1.

A level-0 block of eight branches of 100 records takes 400 cycles at the
lanes' rate and 450 with its decide in release 2.0, or 433 in release 2.1,
which adds ``pse4/pse4-decide.patch`` (run pse4-rate-001). The cycles that a lane
loses at such a decide are listed below, as means over the four lanes in
the order of the workload run.

=======================================  ======  ======  ===========================
Cause                                    2.0     2.1     Reason
=======================================  ======  ======  ===========================
Lanes that end before the decide's       6.4     5.7     The decide is sent alone
record                                                   after every other record
Decide chain, beyond two cycles          28.0    17.1    12 by the data dependency
Openings one every two cycles            3.3     3.3     Section 12.3
Reads of B0 by the new branches          12.6    7.1     One port (section 9.1)
Total                                    50.3    33.1
=======================================  ======  ======  ===========================

The decide chain runs from a lane's last lookup of the block to its
first lookup of the next block, which must see the winner and not the
losers. A lane looks up once every two cycles, so the chain costs it its
length less two. The data dependency requires 14 cycles from lookup to
lookup, that is 12 beyond the two: 4 from the last lookup to the block's
last write, then 10 more for two more stages of the last symbol's rate,
the branch sum, the product of lambda and rate, the cost, one
comparison, the re-tag, the routing of the opening record (section
4.3), its entry into the lane and its lookup. Release 2.0 takes 30
cycles from lookup to lookup, 28 beyond the two, and the patch 19.1,
17.1 beyond the two. The closing sums are
registered at the multipliers, the winner search passes each candidate
through select, total and compare stages, and the dispatch takes no record
in the cycle after the re-tag. In release 2.0 the search also starts only
after the drain and takes one pool bank a cycle, which adds 11 cycles.

Release 2.1 adds ``pse4/pse4-decide.patch``, which starts the winner
search in the second cycle of
the drain, once the candidates are registered, instead of one pool bank a
cycle after the drain. In each cycle the search takes the lowest candidate
whose cost is formed or is being formed, so only the branches that close
last wait for the drain, and the dispatch is told in the cycle of the last
comparison. Ties still go to the lower tag, so the order of the
candidates does not change the winner. This took the chain from 30 cycles
to 19.1 from lookup to lookup. A root fold writes B0 ahead of every lane read (interface
specification, section 9.5), while every new branch misses into B0. The
reads of a root fold's child therefore wait while the lanes have read B0
in the last two cycles, for at most 31 cycles of one fold, and the read
waits of a block fell from 12.6 to 7.1 cycles a lane. Folds below level 0
start and run as before.

The patch was first laid out in run pse4-route-003, whose sign-off failed
the comparison of the final netlist with the RTL, so release 2.0 left it
out. Run pse4-rtl-001 traced that failure to nine reads of the RTL by an
index that can pass the end of its array, which give x in states that
reset never reaches. ``pse4/pse4-ranges.patch`` reads zero-padded copies
of 2^n entries there, which is what the Verilator build gave already, and
release 2.1 carries both patches.

The rates of the bench are listed below, for release 2.0 in run
pse4-route-002 and for release 2.1 in run pse4-route-004.

==========================  ========  ========  ==========================================
Figure                      2.0       2.1       Traffic
==========================  ========  ========  ==========================================
``symbol_rate_milli``       2,000     2,000     The window above, the figure of the limit
``warm_rate_milli``         1,999     1,999     Warm rows over 5,000 cycles, eight
                                                branches of 700 to 2,300 records, no
                                                decide
``branch_rate_milli``       1,769     1,843     Branches of 100 records with a decide
                                                every eight branches, which drains the
                                                lanes each time
``search_rate_milli``       345       424       Depth-first search, limited by the pool
==========================  ========  ========  ==========================================

The rate with a decide every eight branches stays below 1,992, because each
decide waits for the last writes of its block and the next block's
openings wait for the decide. The window of the limit therefore holds no
decide.

12.7 Release 2.2: gated SRAM clocks
-----------------------------------

Release 2.2 recovers power without a change at the ports, in the outline
or in the locked limits. In release 2.1 the workload drew 91.6 mW, of
which 43.6 mW came from the SRAMs' clock pins. The macro's Liberty view
charges 2.69 pJ for each clock edge, enabled or not, which is 2.42 mW per
macro at 900 MHz. The pairs are enabled on 8.8 to 32.1% of the workload's
cycles, 22.7% on average (run pse4-duty-001), so each macro's clock is
gated by its pair's chip enable. No enabled cycle of that run lacks a
grant, so the enable stays formed from the bank's requests.

Each macro of a pair has a gate of its own (``ICGx3_ASAP7_75t_L``), with
the pair's chip enable on ``ENA`` and ``scan_en`` on ``SE``, as for every
clock gate of the block. The gate latches its enable while the clock is
low, so a macro sees a whole clock pulse in each cycle whose chip enable
was high before the rising edge, and no edge in any other. The table
below gives its behaviour in each mode.

============================  ============================================
Condition                     SRAM clock
============================  ============================================
Functional, ``test_mode`` 0   Follows the pair's chip enable
Core reset asserted           Follows the chip enable. Reset does not
                              force the gate, and a macro takes an edge
                              in reset only where a request is high.
Shift (``scan_en`` 1)         Every cycle, as in release 2.1. Scanned
                              data may write the macros, as before.
Capture (``test_mode`` 1,     Follows the pair's chip enable
``scan_en`` 0)
============================  ============================================

A macro does nothing on an edge with its chip enable low, so gating leaves
its contents and reads unchanged. One difference can be seen at its
outputs: the kit's macro model drives unknown read data after an edge
with the chip enable low, and a gated macro keeps the data of its last
read until its next access. The block takes a bank's read data only in
the cycle after a granted read, which a monitor of run pse4-duty-001
asserts over the workload, so neither behaviour reaches an output. The
unit test of the wrapper (``make pse4-sram-unit``) checks that no edge
reaches an idle macro, that every edge passes in shift, and that read
data hold over 12 idle cycles.

Each gate stands where release 2.1 put the macro's clock buffer
(section 10.5), on the free site nearest the macro's clock pin, and is
fixed there before placement. After the tree is built its clock is tied
to the same tap, two buffer levels above the registers of the nearest
leaf. At the macro's clock pin (26 fF) the gate and the 2.1 buffer have
the delays below, so the macros are clocked as before.

=================  ==========  ==========
Cell               SS          FF
=================  ==========  ==========
BUFx4 (2.1)        62.4 ps     33.9 ps
ICGx3 (2.2)        64.3 ps     32.5 ps
ICGx1              146.4 ps    67.9 ps
=================  ==========  ==========

The enable must meet the gate's setup at the tap's arrival, one gate
delay before the macro's clock. The chip enables of release 2.1 had 439 ps
or more of setup slack at SS, and the gates' enables of 2.2 have 366 ps or
more (``make pse4-sram-timing``, run pse4-route-005), so the OR of the
request terms was left as it is.

The valid maps of the version manager are the next largest cause. Their
2,048 flops drew 2.32 mW in 2.1 with their clock running in every cycle,
and change on 0.02% of them. ``pse4-power.patch`` gives each group of 16
rows of a map a clock gate, enabled by a set of a row in the group, a
clear of the map or reset, which adds 128 gates.

In the strap column at x = 120 um the rails' via stacks closed up to four
of the twelve M4 tracks of a gcell edge in every row, where the lanes'
buses to the banks cross the middle of the die. In release 2.2 the
rails' stacks are placed on the M4 tracks, and the strap pair at that
column has no stacks between the macro rows, whose rails are fed from
the pairs 2.7 um to either side (run pse4-route-005).
