================================
Hitching-PSE protocol models
================================

1 Models
========

Two Murphi models check the version protocol and the lane pipeline before
``pse_version`` and ``pse_lane`` are written. ``version.m`` works at the level
of messages between dispatch, the lanes, the cost unit's decisions and the
merge engine. ``lane_pipeline.m`` runs one lane cycle by cycle against its
trial bank's valid map, its forward and write-hold registers and the bank
ports. Both are at the smallest size at which requests collide.

``model/protocol/run.sh`` (called by ``make model``) translates each
configuration with rumur, compiles the verifier with ``gcc -O2 -mcx16``, runs
it with 4 threads under a limit of 300 s, and fails on any error, time-out or
missing tool. A configuration is the model with some of the constants at its
top replaced. The runs that switch a rule off must report their
counterexample, or the script fails. Idle fields are undefined, so that states
differ only in live data. Models and logs are built in ``build/model/``.

The figures below are from one run of ``model/protocol/run.sh`` on the
shared build machine, which takes about 4 minutes. State counts of the clean
runs are exact. Those of a counterexample run vary between runs with the
thread schedule, and the trace printed may be another of equal length.

2 Version protocol model
========================

2.1 Contents
------------

The producer emits a depth-first record stream: a superblock's level-0 block
whose first candidate may be a SPLIT branch, that branch's sub-blocks at level
1, the remaining level-0 candidates, and a decide with ``sb_end``, and the
last superblock of the tile with ``store``. Candidates of one block may
interleave. Every record reads and writes one row. A reference follows the
stream: a branch starts from its parent's state at its open, and a decide
makes the winner's state its parent's.

Dispatch holds one record in its input register. It binds an opening record
to the lowest idle lane and the lowest free pool bank and sets the lane's view
there. A lane looks up the newest valid bank in its view, sets the row's valid
bit in its trial bank and writes the adapted value later, and a branch closes
when its last write retires. The decide frees the losers and the committed
children of a losing SPLIT branch, force-closes candidates whose end did not
come before it, and re-tags the winner with its committed children. The merge
engine folds the oldest committed bank into its parent one row per step and
then clears and frees it. A store checks B0 against the reference and starts
the next tile.

The sizes are given in the following table.

======================== ======= ==================================================
Size                     Value   Note
======================== ======= ==================================================
Lanes                    2
Pool banks               3       B1 to B3, with B0 always valid
Rows                     2
Levels                   2       level 0 under the root, level 1 under a SPLIT
Candidates per block     2
Sub-blocks per SPLIT     2
Superblocks per tile     2       only the first may split
Records per branch       2
Lane queue               1       one record in flight per lane
Data values              3       adaptation adds 1 modulo 3
======================== ======= ==================================================

The model leaves out two-row symbols, rates, costs and the winner's choice
(the cost unit names any candidate that ended), the context load (B0 starts at
zero in every tile), dropped records after a decide, undecided branches of
deeper levels at a decide, the single read shared by lanes that miss on one
row, and all timing. The lost-end case makes the state space too large for the
limit with two superblocks, so it is checked in a one-superblock configuration.

2.2 Properties
--------------

The properties are listed in the following table. An unexpected message is
an error raised by the rule that receives it.

============================ ================================================================
Kind                         Property
============================ ================================================================
Ownership                    a freed bank is in no view
Ownership                    an open trial bank is in its own lane's view only
Ownership                    lookups and writes only to the lane's own open trial bank
Ownership                    no bank is freed while a merge uses it or a child points at it
Data                         every read returns the stream-order reference value
Data                         the store streams the reference state of B0
Order                        a committed child is newer than its parent
Order                        a trial bank is newer than every other bank in its view
Unexpected message           decide finds a freed candidate, an open candidate that ended,
                             or an open winner; force-close of a lane with records queued;
                             merge into a free or open bank; store while a pool bank is used
Deadlock                     no state without a state-changing successor (all runs)
Deadlock                     from every state the tile can complete (one-superblock run)
============================ ================================================================

2.3 Results
-----------

The runs are listed in the following table.

=========================== ================================== ========== ====== ===================
Run                         Settings                           States     Time   Result
=========================== ================================== ========== ====== ===================
version                     as written                         4,353,703  45 s   no error
version_lost_end            1 superblock, lost ends,           1,073,023  76 s   no error
                            tile liveness
version_decide_early        1 superblock, decide waits for     468        0 s    counterexample C1
                            its own record only
version_open_early          1 superblock, no open hold         517        0 s    counterexample C2
version_open_before_decide  1 superblock, open waits for the   2,016      0 s    counterexample C3
                            parent only
=========================== ================================== ========== ====== ===================

Between them the two clean runs reached every cover: a merge while a decide
waits, a merge into the parent of an open child, a fold of the root children
under the next superblock's branches, and a force-close of a branch without
an end.

3 Lane pipeline model
=====================

3.1 Contents
------------

One lane runs stages L, Q, R, A and W as in the plan. A record is offered to
the input register at any edge (E0), at most every two cycles. L sets the
row's valid bit and finds a hit or a miss, and a miss may take a second lookup
cycle. Q samples the read in the trial bank or, for a miss, in a shared bank,
which another lane or the merge engine may hold in any cycle. R loads the read
register, and A adapts from the forward register, the write-hold register or
the read register, in that priority, and loads the forward register and the
write request. The trial bank port takes one read or one write a cycle.

The model holds 3 rows, 4 symbols per run and any set of rows already in the
trial bank at the start. It leaves out the second lane (only its effect on the
shared bank is kept), the choice among ancestor banks, writes to the shared
bank, two-row symbols and the rate and accumulators, which run outside the
forwarding loop.

3.2 Properties
--------------

The properties are listed in the following table.

=============== ===================================================================
Kind            Property
=============== ===================================================================
Data            stage A adapts the value written by the row's previous symbol
Latency         a hit is written by E6 and a miss by E9 unless contended
Port            a held write never meets a read, and two writes never meet
Forwarding      a held write on the row of stage A is always in the forward register
Deadlock        from every state the pipeline can drain
=============== ===================================================================

A symbol counts as contended when another lane or the merge engine holds off
its read or the read of a symbol ahead of it in the lane, or when a stall
caused by a contended symbol reaches it. A second lookup cycle is not
contention.

3.3 Results
-----------

The runs are listed in the following table.

=========================== ================================== ========== ====== ===================
Run                         Settings                           States     Time   Result
=========================== ================================== ========== ====== ===================
lane                        as written                         375,866    19 s   no error
lane_case                   directed case only                 16         0 s    no error
lane_case_no_spacing        directed case, no read spacing     8          0 s    counterexample C4
lane_no_spacing             no read spacing                    8,176      0 s    counterexample C4
lane_read_first             read spacing without rule P1       29,654     0 s    counterexample C5
=========================== ================================== ========== ====== ===================

In the directed case one lane loads M, A, B and C at cycles 0, 2, 4 and 6.
M misses on row Z, A and C hit on row X and B hits on row Y, and another lane
holds the shared bank in M's read cycle.

4 Counterexamples
=================

Each counterexample is a testbench case under the name given.

**C1, decide that waits for its own record only** (case: decide overtakes a
queued branch end). Candidate A sends one record (row 1, end) to lane 0 and candidate B one record
(row 0, end, decide, winner A) to lane 1. Lane 1 reads and writes first, and
the decide frees B's bank and re-tags A's bank while A's write is still
queued. The testbench holds lane 0 back with a contended miss, checks that the
decision leaves only after A's write, and reads A's row from the next block.

**C2, open without the parent hold** (case: child opens before the SPLIT
branch's last write). A SPLIT branch sends one record (row 0, end, split) to
lane 0, and its first child opens on lane 1 before that write retires. The
child's view then holds the SPLIT branch's open trial bank, whose row 0 has
its valid bit set and no data yet. The testbench delays the SPLIT branch's
last write and offers the child on the same row in the next cycle.

**C3, open without the decide hold** (case: next block opens before the
decide re-tags). A SPLIT branch writes rows 0 and 1 and closes. Its first
sub-block's only candidate writes row 0 and carries the decide. The second
sub-block's first candidate opens while that decide is pending, so its view
lacks the winner, and it reads row 0 from the SPLIT branch (1 instead of 2).

**C4, no read spacing** (case: delayed miss read followed by reads two cycles
apart). The directed case without the read spacing runs as in the following
table.

===== ==================================================================
Edge  Lane
===== ==================================================================
2     M's read is held off by the other lane, and A is loaded
3     M's read is sampled
4     A's read is sampled one cycle after M's, and B is loaded
6     B's read is sampled, and M's write meets it and goes to the hold
7     the held write of M and the write of A meet at the trial bank
===== ==================================================================

No stated rule orders two writes, and the write-hold register has one entry.

**C5, read spacing with the read-first rule alone** (case: hit behind a
second-lookup miss, then a record after a gap). M misses on row Z at E0 = 0
and takes a second lookup cycle, so its read is at edge 3. A hits on row X at
E0 = 2, and the read spacing holds its read to edge 5, so its write falls on
edge 8. C hits on row X at E0 = 6 after a gap, and its read at edge 8 goes
first. A's write waits in the write-hold register and is written at edge 9,
which is E7 for A, with no contention anywhere.

5 Rules for the specification
=============================

The models needed the following rules. Each must be stated in the
specification, and the testbench checks them through the cases above.

1. A decide is accepted by dispatch with a snapshot of its block: the banks of
   the level's candidates, the winner, and the candidates whose end has not
   been accepted, which are force-closed. It takes effect when every record
   accepted before it has retired (C1).
2. Dispatch holds a record that carries a decide while an earlier decide is
   pending.
3. An opening record is held until its parent's bank is closed and no decide
   is pending (C2, C3). The view is set when dispatch binds the branch: its trial
   bank, each ancestor with that ancestor's committed children, the root's
   committed children and B0.
4. Bank priority in a view follows the order in which the banks were opened.
   A re-tag keeps that order, and a winning SPLIT branch's committed children
   become children of the winner's parent behind the winner.
5. The merge engine folds the oldest committed bank of the pool into its
   parent. It runs while fewer than ``LANES`` banks are free, during a
   superblock-end fold and before a store. The fold ends when no root child
   is left.
6. A decide waits for a merge only when the merge reads or writes a bank that
   the decide frees or re-tags.
7. The store streams B0 only when every pool bank is free and no decide is
   pending.
8. The producer sends the SPLIT branch first in its block and puts the decide
   on the end of a candidate that is not a SPLIT branch.
9. Reads of one lane stay two cycles apart because a read waits in the
   request register until two cycles after the lane's previous read. The
   lookup behind it waits in the input register (C4).
10. Rule P1: the write of a symbol whose read was delayed takes the trial bank
    port ahead of a read, and that read waits one cycle and counts as delayed.
    With it, a hit is written by E6 and a miss by E9 unless contended,
    including hits behind a second lookup cycle (C5 shows the need). The
    RTL meets the same bounds another way: a delayed read holds the next
    record in the lane's input FIFO, ahead of the input register, so a
    record queued behind a delayed read never reads in the cycle of the
    delayed symbol's write (specification, section 3.2). A record that
    reaches the lane one cycle after the delayed read is served can still
    read in that cycle, and the delayed symbol's write then waits one
    cycle, which the bench's case C6 shows. The model keeps P1 and does
    not model that hold, so the bench runs C4 to C6 check the RTL on those
    cases.
11. The latency bounds exclude a symbol whose read, or the read of a symbol
    ahead of it, was held off by another lane or the merge engine.
12. Stage A takes the forward register before the write-hold register and the
    read register. With the read spacing and P1 the forward register always holds a
    held write of the same row, so the write-hold bypass is never selected.
