..
   ---------------------------------------------------------------------
   interface.rst  Ports, formats and registers of the pse block
   ---------------------------------------------------------------------

===========================================
Hitching-PSE interface specification
===========================================

Revision 1.1. This revision describes release 1.1 of the block, which adds
to revision 1.0:

- the sticky status bit ``SATURATED`` (``STATUS`` bit 6), set when the cost
  unit clips a value at 2^40 - 1, and its clear by ``ERROR_CLEAR`` bit 6
  (sections 6.1, 8, 9.2 and 9.5);
- version 2 in the ``ID`` register (section 9.2).

A release 1.0 block reads version 1, reads ``STATUS`` bit 6 as zero and
ignores ``ERROR_CLEAR`` bit 6. Everything else is the same in both releases.

Section 11 (revision 2.1) gives what release 2.1 of the four-lane
derivative ``pse4`` changes at the ports against its release 2.0: the
cycles of decisions and of a root fold's reads. Its ports, formats and
registers are those of this document with ``LANES`` = 4. Release 2.2 gates
the SRAM clocks and changes nothing that this document gives: its ports,
registers, ``ID`` and cycles are those of 2.1.

1 Overview
==========

The ``pse`` block prices the symbols of candidate partitions with adaptive
CDFs, keeps one CDF version per candidate branch, and decides the winning
partition at each level from 128x128 (level 0) down to 8x8 (level 4). This
document gives what is seen at the ports and in the registers, fully enough
to verify the block from. The build parameter ``LANES`` is 3, so ``SLOTS``
is 2 and a candidate beat is 256 bits wide.

Every port is registered at the block edge. All ``clk`` outputs come straight
from flops, and all ``clk`` inputs go straight into flops.

2 Ports
=======

The ports are listed in the table below. Widths use ``SLOTS`` = 2 and
``SCAN_CHAINS`` = S.

===================  =====  ===========  ======  ==============================
Port                 Dir    Width        Clock   Function
===================  =====  ===========  ======  ==============================
``clk``              in     1                    Core clock, 900 MHz
``rst_n``            in     1            async   Core reset, active low
``cand_valid``       in     1            clk     Candidate beat valid
``cand_ready``       out    1            clk     Candidate beat accepted
``cand_keep``        in     2            clk     Valid record slots
``cand_data``        in     256          clk     Records, slot 0 in 127:0
``dec_valid``        out    1            clk     Decision valid
``dec_ready``        in     1            clk     Decision taken
``dec_data``         out    64           clk     Decision record
``ctxld_valid``      in     1            clk     Context row valid
``ctxld_ready``      out    1            clk     Context row accepted
``ctxld_addr``       in     8            clk     Row address
``ctxld_data``       in     128          clk     Row contents
``ctxst_valid``      out    1            clk     Stored row valid
``ctxst_ready``      in     1            clk     Stored row taken
``ctxst_addr``       out    8            clk     Row address
``ctxst_data``       out    128          clk     Row contents
``pclk``             in     1                    APB clock, 100 MHz
``presetn``          in     1            async   APB reset, active low
``apb_psel``         in     1            pclk    APB select
``apb_penable``      in     1            pclk    APB enable
``apb_pwrite``       in     1            pclk    APB write
``apb_paddr``        in     12           pclk    APB byte address
``apb_pwdata``       in     32           pclk    APB write data
``apb_prdata``       out    32           pclk    APB read data
``apb_pready``       out    1            pclk    APB transfer done
``apb_pslverr``      out    1            pclk    APB error response
``scan_en``          in     1                    Scan shift enable
``test_mode``        in     1                    Test mode, 0 in operation
``scan_in``          in     S                    Scan chain inputs
``scan_out``         out    S                    Scan chain outputs
===================  =====  ===========  ======  ==============================

A transfer on a valid/ready stream takes place at a rising ``clk`` edge at
which both valid and ready are high. A source holds its valid and data until
the transfer. ``scan_en`` and ``test_mode`` must be low in operation.

3 Candidate records
===================

3.1 Beats
---------

A candidate beat carries one or two records. Slot 0 (``cand_data[127:0]``)
is the older one. ``cand_keep`` must be 2'b01 (slot 0 only) or 2'b11 (both
slots). A beat with any other ``cand_keep`` is accepted, its records are
dropped, and error bit ``KEEP`` is set. Records are processed in stream
order, which is beat order and, within a beat, slot 0 before slot 1.

3.2 Record format
-----------------

The fields of a record are given below. Reserved bits must be zero.

==============  =========  ===================================================
Field           Bits       Meaning
==============  =========  ===================================================
distortion      31:0       Distortion of this record
coef_rate       55:32      Coefficient rate, 1/512 bit
symbol          59:56      Coded symbol
nsymbols        64:60      Alphabet size, 2 to 16, or 0 for no symbol
row             72:65      CDF row of the symbol's context
tag             76:73      Branch tag
level           79:77      0 is 128x128, 4 is 8x8
end             80         Last record of the branch
split           81         With end, the branch recurses into four blocks
decide          82         With end, the block at this level is decided
sb_end          83         With decide at level 0, the superblock ends
store           84         With sb_end, the tile ends and B0 is stored
block           92:85      Block index in the superblock (Z-order of its
                           top-left 8x8 unit, 0 to 255)
reserved        127:93     Zero
==============  =========  ===================================================

A record with ``nsymbols`` = 0 carries rate and distortion only and makes no
CDF access. The ``block`` field is used only on a record with ``decide``.

3.3 Branches
------------

A branch is named by (level, tag). Its first record opens it, and the record
with ``end`` closes it. The branch is then undecided until the decide of its
level. The parent of a branch at level 0 is the superblock root. The parent of
a branch at level L > 0 is the most recent branch of level L-1 that has ended
with ``split`` and is still undecided. Records of one branch are processed in
order.

A branch that ends with ``split`` (a SPLIT branch) is followed in the stream by
the candidates of its child blocks at level L+1, each block closed by its own
decide. A branch may end with ``split`` only while no branch of the next
level is undecided. A record with ``decide`` ends its branch and decides its
level: every branch of that level that ended before it in stream order is a
candidate, and the candidate with the lowest cost wins. Ties go to the lowest
tag.

A decide takes effect in stream order. It waits until every record accepted
before it, queued ones included, has been written and accumulated. A branch of
that level that has not ended before the decide in stream order is closed as a
loser and error bit ``FORCED`` is set. Undecided branches of deeper levels are
closed as losers in the same way.

3.4 Producer rules
------------------

The producer must keep the rules below. A record that breaks one is dropped,
its error bit is set, the ``DROPPED`` counter counts it, and the engine stays
live.

=====  ========  =============================================================
Bit    Name      Record dropped when
=====  ========  =============================================================
0      KEEP      ``cand_keep`` is neither 2'b01 nor 2'b11 (all records of the
                 beat, one for each bit set in ``cand_keep``)
1      FIELD     ``level`` > 4; ``nsymbols`` is 1 or above 16; ``symbol`` >=
                 ``nsymbols`` with ``nsymbols`` > 0; ``nsymbols`` > 9 with
                 ``row`` = 255; a reserved bit is set; ``split``, ``decide``,
                 ``sb_end`` or ``store`` without ``end``; ``split`` with
                 ``decide``; ``split`` at level 4; ``sb_end`` without
                 ``decide`` or at a level other than 0; ``store`` without
                 ``sb_end``; the record follows a taken ``store`` record in
                 the same beat
2      TAG       the record names a branch that has ended and is undecided
3      PARENT    the record opens a branch at level L > 0 and no branch of
                 level L-1 has ended with ``split`` and is undecided
4      POOL      the record opens a branch while ``LANES`` branches are open
                 (started and not ended in stream order), or while 8 branches
                 are undecided, SPLIT ancestors included. A branch that
                 opens while seven are undecided must end with ``decide``.
5      FORCED    (not a drop) a decide closed an open or deeper branch
=====  ========  =============================================================

A record that breaks several rules sets only the bit of the first of them in
the table.

Depth-first search with the SPLIT candidate first needs at most four
ancestors and four candidates. At the 8x8 level a block's fourth candidate
can open only when a bank has been freed by a fold, so the producer should
send the shortest candidate last.

4 CDF rows and rates
====================

4.1 Row format
--------------

A row holds eight 15-bit inverse-CDF entries and the adaptation counter.
Entry i (0 to 7) is in bits 15i+14:15i, the counter (0 to 32) in bits
125:120, and bits 127:126 are kept as they are. An alphabet of N <= 9 symbols
uses entries 0 to N-2 of row ``row``. An alphabet of N >= 10 symbols also
uses the next row (``row`` + 1), whose entries 0 to 6 hold entries 8 to 14, and the
counter is the first row's. Entries past N-2 and all other bits are written
back unchanged.

4.2 Symbol rate
---------------

With icdf(-1) = 32768 and icdf(N-1) = 0, the probability of symbol s is
p = icdf(s-1) - icdf(s), taken as 1 where it is below 1. With e = floor(log2
p) and f the seven bits of p below its leading one (f = ((p << 7) >> e) & 127),
the symbol rate in 1/512 bit is

   rate = 512 * (15 - e) - T[f],   T[i] = round(512 * log2(1 + i/128)),

where round takes halves upward. The rate is formed from the row before it is
adapted.

4.3 Adaptation
--------------

With counter c, the shift is r = 3 + (c > 15) + (c > 31) + min(floor(log2
N), 2). For i = 0 to N-2, entry i becomes icdf(i) + ((32768 - icdf(i)) >> r)
when i < s, and icdf(i) - (icdf(i) >> r) when i >= s. The counter becomes c +
1 when c < 32. This is the AV1 update of the inverse CDF.

5 Versions
==========

Each branch reads and writes its own version of the CDF rows. A symbol of a
branch reads the row as last written by an earlier record of the same branch.
Failing that, it reads the row as it stood, when the branch opened, in its
parent's version, which is the writes of the winners already decided beneath
the parent, newer over older, over the parent's own writes, over the parent's
own parent, and so on up to the superblock root. The root's version is bank
B0 with the winners of level 0 decides folded in. A record that opens a
branch is held until its parent has closed and every earlier decide has
finished, so the view is always complete. This wait is not an error.

At a decide the winner's writes become part of its parent's version, and the
losers' writes are discarded. A winning SPLIT branch takes the winners of its
child blocks along. Merges of banks inside the block are not visible at the
ports.

6 Decisions
===========

One decision is sent for every decide, in stream order. Its format is given
below.

==========  ======  ==========================================================
Field       Bits    Meaning
==========  ======  ==========================================================
cost        39:0    Cost of the winner
tag         43:40   Tag of the winner
block       51:44   ``block`` field of the record that carried the decide
level       54:52   Level decided
split       55      The winner ended with ``split``
forced      56      This decide closed a branch as a loser (bit ``FORCED``)
reserved    63:57   Zero
==========  ======  ==========================================================

The cost of a branch is min(2^40 - 1, D + lambda * R + S). D is the sum of
its records' distortion, saturating at 2^32 - 1. R is the sum over its
records of ``coef_rate`` plus the symbol rate, saturating at 2^28 - 1. S is
the sum of the winning costs of its child blocks for a SPLIT branch and zero
otherwise. Lambda is the active lambda (section 9.3).

When ``dec_ready`` is low, decisions queue inside the block, and when the
queue is full the engine stops taking candidate beats. No decision is lost.

6.1 Clipped costs (revision 1.1)
--------------------------------

The cost unit clips a value at 2^40 - 1 in three places:

- a branch's own cost, D + lambda * R, when its branch closes;
- the split sum S of a SPLIT branch, when the cost of a winner beneath it is
  added to it;
- a branch's total, D + lambda * R + S, when a decide's winner search forms
  it.

A branch that a decide closes before its end forms no cost.

Each clip sets the sticky bit ``SATURATED`` (``STATUS`` bit 6). Nothing else
changes: the decision is sent with the clipped cost, a search that meets
equal costs still takes the lower tag, no record is dropped, ``DROPPED`` does
not count the clip, and no error bit is set. The bit stays set until a write
of 1 to bit 6 of ``ERROR_CLEAR`` or a core reset clears it.

The bit is set at the rising ``clk`` edge at which the cost unit stores the
clipped value: for a branch's own cost, the edge at which the cost is taken
into the branch's bank; for a split sum, the edge at which the new sum is
written; for a total, the edge at which the total is taken for comparison.
Every clip of a decide, of its totals, of its winner's addition to the parent
split sum and of the closing of its candidates, has set the bit by the edge
at which ``dec_valid`` rises for that decide's decision; the split sum is the
last of them and is written at that edge at the earliest.

A read of ``STATUS`` returns the bit as it stood at the start of the ``clk``
cycle in which the core executes the read (section 9.1): a read executed in
the cycle at whose end the bit is set returns 0, and a read executed in any
later cycle returns 1 until a clear. A clear executed in the same cycle as a
clip leaves the bit set, as a new error does for the error bits. A clear
executed in a later cycle than the last clip clears it.

7 Tile phases and context ports
===============================

The engine works a tile in three phases, shown in the ``STATUS`` register.

=====  ======  ==============================================================
Code   Phase   Ports
=====  ======  ==============================================================
0      LOAD    ``ctxld_ready`` high, ``cand_ready`` low
1      RUN     ``cand_ready`` high when there is room, ``ctxld_ready`` low
2      STORE   ``cand_ready`` and ``ctxld_ready`` low, rows sent on ctxst
=====  ======  ==============================================================

After a core reset the engine is in LOAD. Each ``ctxld`` transfer writes
``ctxld_data`` into row ``ctxld_addr`` of B0, and RUN begins after the 256th
transfer. A row sent twice takes the later contents. A record with ``store``
is the last record of the tile: no candidate beat is taken after the beat
that carries it. When every earlier record and decide has been processed and
all winners are folded into B0, the 256 rows of B0 are sent in address order
(``ctxst_addr`` 0 to 255), and LOAD follows.

8 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous to each other. ``rst_n`` and
``presetn`` are asynchronous, active low, and each is synchronized into its
own domain before use.

A core reset (``rst_n``) alone returns the core to LOAD, drops every branch,
every queued record and decision, clears the error bits, the ``SATURATED``
bit and the counters, and sets both lambdas to 0. The contents of B0 are not cleared. While the core is
in reset ``cand_ready``, ``ctxld_ready``, ``dec_valid`` and ``ctxst_valid``
are low. ``ctxld_ready`` rises within 4 ``clk`` cycles after ``rst_n`` is
released. An APB access that needs the core while the core is in reset
completes with ``apb_pslverr`` within four ``pclk`` edges of its setup phase.
Accesses whose setup phase is sampled by the fourth rising ``pclk`` edge
after ``rst_n`` rises complete with ``apb_pslverr``. A core reset of any
length completes an access that the core has not executed in the same way.
An access that the core executed before the reset completes with or without
``apb_pslverr``, and the reset then clears what it wrote. Any other access
that completes with ``apb_pslverr`` has no effect in the core.

An APB reset (``presetn``) alone leaves the core running and keeps the
lambdas. While it is asserted ``apb_pready`` is low and no transfer
completes. A write that was waiting for the core when ``presetn`` was
asserted either takes full effect or none.

9 Registers
===========

9.1 Access
----------

Registers are 32 bits wide at word addresses on the APB (AMBA 3) protocol.
``ID`` is answered in the ``pclk`` domain. The others live in the core and
are reached through a request and acknowledge crossing, so the access phase
has wait states. The core executes each such access in a single ``clk``
cycle after the request has crossed: a read returns the register as it stood
at the start of that cycle, and a write takes effect at the edge that ends
it. An access to an unmapped or unaligned address (``apb_paddr[1:0]`` not
zero), a write to a read-only register or a read of a write-only one
completes with ``apb_pslverr`` high and no effect. ``apb_prdata`` is zero except on a read that completes without
error.

9.2 Map
-------

The registers are listed below. Counters are 32 bits and saturate.

======  =================  ======  ===========  ================================================
Offset  Name               Access  Reset        Contents
======  =================  ======  ===========  ================================================
0x000   ID                 RO      0x5053_02xx  31:16 0x5053, 15:8 version 2 (1.1), 7:0 ``LANES``
0x004   LAMBDA             RW      0            15:0 pending lambda
0x008   LAMBDA_ACTIVE      RO      0            15:0 active lambda
0x00C   STATUS             RO      0x0001_0000  5:0 error bits (section 3.4), 6 ``SATURATED``
                                                (1.1, section 6.1), 9:8 phase, 16 idle
0x010   ERROR_CLEAR        WO                   5:0 write 1 to clear the error bit, 6 write 1
                                                to clear ``SATURATED`` (1.1)
0x014   COUNTER_CLEAR      WO                   any write returns 0x020 to 0x040 to their reset
                                                values
0x020   RECORDS            RO      0            records taken, not dropped
0x024   DROPPED            RO      0            records dropped
0x028   SYMBOLS            RO      0            symbols written (a two-row symbol counts once)
0x02C   DECISIONS          RO      0            decisions sent
0x030   MERGES             RO      0            banks folded by the merge engine
0x034   HIT_LATENCY_MAX    RO      0            longest hit latency
0x038   MISS_LATENCY_MAX   RO      0            longest miss latency
0x03C   DEPENDENT_GAP_MIN  RO      0xFFFF_FFFF  shortest dependent gap
0x040   CYCLES             RO      0            core cycles since clear
======  =================  ======  ===========  ================================================

``STATUS`` bit 16 (idle) is high when no record, decide, merge or store is in
progress and the decision queue is empty.

``ID`` bits 15:8 give the version of the register set: 1 for release 1.0,
and 2 for release 1.1 and for the releases after it that keep its
registers, ``pse4`` 2.0, 2.1 and 2.2 among them. Bits 7:0 give ``LANES``, so a
``pse4`` block reads 0x5053_0204. A change of timing alone, as in section
11, leaves the version as it is. Bits of a register that the table does
not name read as zero.

9.3 Lambda
----------

A write to ``LAMBDA`` sets the pending lambda. The pending value becomes the
active lambda only between superblocks: after the level 0 decide that carries
``sb_end`` has formed its cost, and before the first cost of the next
superblock is formed. The time from a core reset to the first cost counts
as between superblocks. Between superblocks a written value is active from
the next ``clk`` cycle. Every cost of one superblock is therefore formed with
one lambda.

9.4 Monitors
------------

The monitors count single-row symbols only. The latency of a symbol is the
number of ``clk`` cycles from the edge at which its record is loaded into its
lane's input register to the edge at which its row is written into its trial
bank. It is 5 cycles, plus every cycle that the symbol's bank read waits for
the port, plus one cycle when the lane's next read of the trial bank falls in
the cycle of the symbol's write, which then waits. A hit is a symbol whose row
is valid in the branch's own trial bank at lookup, and every other symbol is a
miss. The dependent gap is the number of cycles between the lookups of two
consecutive symbols of one lane on the same row. ``HIT_LATENCY_MAX`` must not
exceed 6, ``MISS_LATENCY_MAX`` 9 without contention, and ``DEPENDENT_GAP_MIN``
is 2 when such symbols arrive back to back. Each lane counts a latency in 4
bits, so a latency above 15 cycles reads as 15. Only a read held behind a
merge copy (section 9.5) waits that long.

9.5 Meeting requests
--------------------

Where two requests meet on one resource, the outcome is as follows.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
Two lanes read one bank, same row          One read serves both
Two lanes read one bank, different rows    Order free, each gets its own row
Merge copy against a lane read of a bank   The copy goes first, and the read
                                           returns the newest version
Context load against a symbol              Cannot meet (phases)
Decide against in-flight writes            The decide waits for them
Two slots of one beat for one lane         Slot 0 first
Two loads of one row                       The later one wins
``LAMBDA`` write during a superblock       Held pending to the boundary
``ERROR_CLEAR`` and a new error together   The new error stays set
``ERROR_CLEAR`` bit 6 and a clip at once    ``SATURATED`` stays set (1.1)
``COUNTER_CLEAR`` and an event together    The clear wins, the event is lost
=========================================  ===================================

A merge copy moves every valid row of a committed winner's bank into its
target, which is the bank of the winner's parent or B0, one row per cycle.
A lane read of the target waits in every cycle in which the copy writes the
target, so a read that arrives during an unbroken copy is served in the cycle
after the last write. It waits one cycle for every row still to be written
and counts that wait in its latency. The row it returns is the target's own,
because a row that the winner holds is read from the winner's bank. A lane
read of the winner's bank goes ahead of the copy's read of it, and the copy
then takes one cycle longer.

The fold of a winner below level 0 starts when an opening leaves fewer than
``LANES`` of the 8 pool banks free. The cycles below place the reads of a
lane and the writes of such a copy. They are counted from the edge at which
the candidate port takes a beat of one record while the dispatch has no other
work.

==============================================  ==============================
Event                                           Cycle
==============================================  ==============================
Bank read of the record's symbol                3, or 2 after the lane's
                                                previous read was served if
                                                that is later
First write of the copy, when the record opens  6
the branch that starts the fold
Write of the symbol's row                       3 after its read is served
==============================================  ==============================

10 Throughput
=============

Each lane retires one single-row symbol every two cycles on rows already in
its trial bank, so three lanes sustain 1.5 symbols per cycle. Partition-search
traffic runs below this rate, because a new branch starts with an empty trial
bank and leaf blocks wait for folds.

11 Release 2.1 of pse4 (revision 2.1)
=====================================

Release 2.1 of ``pse4`` adds ``pse4-decide.patch`` to release 2.0 (design
specification, section 12.6). Formats, registers, the order of decisions and
every outcome of section 9.5 stay as they are, and the ``ID`` reads
0x5053_0204 in both (section 9.2). What changes is when things happen.

Decisions. The winner search of a decide starts in the second cycle of the
drain, instead of after it, and takes the candidates as their costs form,
one a cycle, in place of one pool bank a cycle. For a level-0 block of
eight branches of 100 records in the rate bench's workload order (run
pse4-rate-001), a decision reaches ``dec_data`` 12 cycles after the
block's last symbol write in release 2.1, against 22 in release 2.0, and a
lane's first lookup of the next block follows 19 cycles after its last
lookup, against 30. A decide still waits for every
record accepted before it, and ties still go to the lower tag, so the
decision's fields are the same in both releases.

Root folds. A fold into B0 (a level-0 winner) writes B0 ahead of every
lane read, as section 9.5 gives. In release 2.1 its reads of the winner's
bank wait while a lane has read B0 in either of the last two cycles, for at
most 31 cycles in one fold. The copy of a root fold then takes longer (8
rows took 41.9 cycles on average in the rate bench, against 14.4), and
lane reads of B0 wait less. Folds below level 0 keep the cycles of section
9.5.

Rate. With a decide after every eight branches of 100 records, the bench
moves 1,843 symbols per 1,000 cycles in release 2.1 against 1,769 in 2.0
(``branch_rate_milli``). The other rates of the bench are unchanged.

