..
   ---------------------------------------------------------------------
   pse4-rate-001.rst  Cycles of pse4 around a level-0 decide
   ---------------------------------------------------------------------

=========================================================
Run pse4-rate-001: cycles of ``pse4`` around a decide
=========================================================

1 Run
=====

The workload run of the ``pse4`` testbench gives ``branch_rate_milli`` =
1,769: a block of eight branches of 100 records takes about 450 cycles
where the lanes' rate gives 400. The testbench of ``tests/rate`` (``make
pse4-rate``, commit ``da5256f``) measures where those cycles go. It holds
one ``pse`` of the patched sources, drives the ports, and stamps the
dispatch, the lanes, the cost unit and the version manager by
hierarchical reference. It sends 14 superblocks of one level-0 block each
and measures the decides of blocks 2 to 12 (11 decides), in both
simulators, with seed 1.

Branch ``b`` of a block runs on lane ``b`` mod 4, with rows 160 + 8 x lane
+ 0 to 7 and alphabets of 2 to 9 symbols, so every symbol is one row. The
last record of branch 7 decides the block with ``sb_end``. The beats are
packed by the testbench's ``pack_lanes``, which sends the decide alone
after every other record. The three record orders are listed below.

=============  ================================  ==================================
Order          Branches of lanes 0 to 3          Ends
=============  ================================  ==================================
``rate``       100 + 100 on every lane           As in the workload run
``together``   100 + 101, 100, 99 and 98         The lanes' last records enter
                                                 within about 7 cycles
``staggered``  100 + 85, 95, 105 and 115         The lanes end about 20 cycles
                                                 apart
=============  ================================  ==================================

Each block also writes a new lambda once its first cost is formed, so that
every decide copies one. The tables give the means of the Verilator runs,
and the quoted lines are those of the four-state simulator. The two agree
on the chain to 0.1 cycle a decide. They differ in the lanes' read waits
by up to 3 cycles a lane, which was not traced.

2 Where the cycles go
=====================

The steps of one decide in the workload's order are given below in cycles
per decide, as mean over the 11 decides. Each step ends at the edge at
which its register loads. ``E0`` is the edge at which the block's last
record enters its lane. Before is the sources without
``pse4/pse4-decide.patch`` and after is with it (commit ``d29f7c8``).

=====================================================  ======  ========
Step                                                   Before  After
=====================================================  ======  ========
Last record entering its lane to its lookup            1       1
Lookup to the block's last write (E5)                  4       4
Last write to the last close (rate stages, sum)        4       4
Close to cost formed (input register, product, sum)    3       3
Cost formed to winner (drain and search)               15      4.09
Winner to rollback and re-tag                          1       1
Re-tag to the dispatch taking records again            1       1
Dispatch free to the first opening                     1       1
First opening to its record entering a lane            0       0
That record to its write                               5       5
Last record to the next block's first write            35      24.09
Last lookup to the next block's first lookup           30      19.09
=====================================================  ======  ========

Before the patch the drain took 2 cycles and the search 13, one pool
bank a cycle after the drain. The lines of the run::

    RATE formed_to_winner        15.00    15    15  last cost formed to winner (drain and compare together)
    RATE chain_total             35.00    35    35  last record of the block entering to the next block's first write
    RATE block_period           449.40   447   452  re-tag to re-tag

and after it::

    RATE formed_to_winner         4.00     4     4  last cost formed to winner (drain and compare together)
    RATE chain_total             24.00    24    24  last record of the block entering to the next block's first write
    RATE block_period           434.10   432   438  re-tag to re-tag

Three steps run beside the chain. The decision reaches the port 1 cycle
after the winner, and 2 after it with the patch, which tells the
dispatch one cycle ahead of the decision queue. The new lambda becomes
active 1 cycle after the winner (2 with the patch), in the cycle after
the search ends, and holds no step of the chain. The root fold into B0
starts 2 cycles after the re-tag and copies the winner's 8 rows in 14.4
cycles, or in 41.9 with the patch, whose fold waits for the lanes' reads
of B0.

Each lane looks up once every two cycles, so every further cycle between
two lookups is lost. The lost cycles of a lane at a decide are given below
as means over the four lanes.

=============================================  ======  ======
Share                                          Before  After
=============================================  ======  ======
Lanes whose last record enters before the      6.41    5.68
decide's (stimulus)
Last lookup to the next first lookup, less 2   28      17.09
Openings one every two cycles                  3.25    3.25
Gaps in the next block, mostly reads of B0     12.64   7.11
Total                                          50.3    33.1
Block period less 400                          49.7    32.7
=============================================  ======  ======

These figures are from Verilator, in which lanes 0 to 3 lost 40.6, 38.8,
36.0 and 35.2 cycles at the decide before the patch and 27.9, 27.2, 24.8
and 24.2 after it. The lanes make their first lookups 0, 2, 4 and 7
cycles after the first lane's. Gaps in the next block were 9.6 to 14.9 cycles a lane
before and 5.2 to 8.8 after, nearly all of them read waits for B0, which
every new branch misses into and whose port a root fold's writes take
first.

The stimulus's share is seen in the three orders below (Verilator).

=============  ===========  ============  ============  ========  ========
Order          Ends spread  Period        Period        Rate      Rate
               (cycles)     before        after         before    after
=============  ===========  ============  ============  ========  ========
``rate``       10.9 - 12.6  449.7         432.7         1,778     1,849
``together``   6.3 - 7.0    447.1         430.1         1,785     1,855
``staggered``  71.6 - 72.0  478.7         463.7         1,671     1,725
=============  ===========  ============  ============  ========  ========

The rate is 800 symbols (798 in the order ``together``) per 1,000 cycles of
the block period. Ends that come together raise the rate by 6 to 7 per
1,000 cycles against the workload's order. Staggered ends cost about 30
cycles a decide more, because
the lane that ends first waits through the whole spread (72 cycles on
lane 0).

3 Required and added cycles
===========================

The next block's first lookup must see the re-tagged banks, so its view
must hold the winner and drop the losers. With the lane and cost stages
of ``pse4`` as they are, the shortest chain from the block's last write is
the one below. The rule of section 4.3 of the specification holds the
opening record in dispatch until the re-tag.

=======  ====================================================  ======  ======
Edge     Register loaded, required chain                       Before  After
=======  ====================================================  ======  ======
E5       Last write, probability of the last symbol            E5      E5
E6       Exponent and fraction                                 E6      E6
E7       Symbol rate                                           E7      E7
E8       Branch rate sum and close                             E8      E8
         Closing sums at the multipliers                       E9      E9
E9       Products of lambda and rate                           E10     E10
E10      Cost D + lambda x R                                   E11     E11
E11      Comparison with the best of the other candidates      E26     E15
E12      Rollback and re-tag                                   E27     E16
E13      Opening record routed, open command                   E29     E18
E14      Record in the lane's input register, view set         E30     E19
E15      First lookup of the next block                        E31     E20
=======  ====================================================  ======  ======

From the last write to the first lookup the dependency requires 10
cycles. ``pse4`` took 26 and takes 15 with the patch. Of the 5 cycles
still added, one is the register of the closing sums at the
multipliers, kept for the wires from the lanes. Three are the search's
select, total and compare stages, which take one candidate a cycle. One
is the dispatch's cycle after the re-tag, in which it takes no record.

4 Changes
=========

The search now starts in the second cycle of the drain, once the
candidates are registered. In each cycle it takes the lowest candidate
whose cost is formed, or is being formed in that cycle, so only the
branches that close last wait for the drain. Ties still go to the lower
tag, so the order does not change the winner. The dispatch is told in
the cycle of the last comparison, because the winner is known at the
next edge. A root fold's reads of the child wait while the lanes have read
B0 in the last two cycles, for at most 31 cycles of one fold. Its writes
to B0 still go first when they come (interface specification, section
9.5), and folds below level 0 are unchanged. Each attempt is listed
below with its figures. Attempt 2 was dropped and the patch holds
attempts 1, 3 and 4.

=======  ==========================================  ==========  ==========  ======  =======
Attempt  Change                                      Branch      Branch      Search  Period
                                                     rate,       rate,       rate    (rate
                                                     Verilator   four-state          bench)
=======  ==========================================  ==========  ==========  ======  =======
         Before                                      1,769       1,774       345     449.4
1        Search from the drain, each candidate once  1,813       1,817       406     440.4
         its cost is formed
2        1, and an opening in the re-tag cycle with  not run     1,813       413     439.8
         the losers' banks counted as free
3        1, the cost being formed taken at once and  1,819       1,822       424     438.4
         the dispatch told at the last comparison
4        3, and the root fold waits for lane reads   1,843       1,847       424     434.1
         of B0
=======  ==========================================  ==========  ==========  ======  =======

The branch and search rates are the ``FIGURE`` lines of the testbench's
workload run, and the period is the rate bench's block period in order
``rate`` in the four-state simulator. Attempt 2 took one cycle off the
chain, but the root fold then started closer to the lanes' first reads
of B0 and its read waits rose from 16.6 to 19.6 a decide, so the block
period fell by 0.6 cycles and the workload's figure did not move. It
also needed the store, idle and merge holds to cover the re-tag cycle, so
it was not kept.

5 Checks
========

The results of the checks on commit ``d29f7c8`` are listed below.

=========================================================  ===========================================
Check                                                      Result
=========================================================  ===========================================
``bash build/pse4/src/tb/run.sh all``                      24 passed, 0 failed (both simulators)
Sign-off, ``lock``, ``design`` and ``bench``                lock, design and bench pass (3 of 3)
``make pse4-rate``                                         6 passed (3 orders, both simulators)
``make pse4-rate-fault``                                   The bench fails on a design that never
                                                           re-tags, as it must
``make pse4-synth THREADS=4``                              66,308 cells, 11,176 flops
=========================================================  ===========================================

The sign-off run was ``signoff run signoff/pse4.toml -j 4 --only
lock,design,bench --out build/signoff-rate``, after ``make
pse4-constraints``, and printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 56 s
    figures: bench_lanes=4 bench_symbol_rate_milli=2000 bench_warm_rate_milli=1999 bench_hit_latency_cycles=5 bench_miss_latency_cycles=5 bench_dependent_gap_cycles=2 bench_search_rate_milli=424 bench_branch_rate_milli=1843

The latency figures of the workload run stay at 5 (hit), 5 (miss) and 2
(dependent gap). The synthesis of the sources without the patch, with
the same 4 threads, gives 66,709 cells and 11,161 flops, as run
pse4-synth-001 did. The cells by unit are given below.

================  ==========  ===========  ==================================
Unit              Without     With the     Note
                  the patch   patch
================  ==========  ===========  ==================================
Dispatch          5,315       5,371        Search start, 2 flops
Lanes (4)         22,276      22,405       Unchanged RTL
Version manager   15,914      15,465       Root fold wait, 7 flops
Banks (9)         2,746       2,771        Unchanged RTL
Cost unit         14,527      14,516       Formed flags and search
Other units       2,933       2,929
Top level         2,998       2,851
Total             66,709      66,308       Area 21,801.7 and 21,801.6 um2
================  ==========  ===========  ==================================

The changes of units whose RTL did not change are synthesis's own, since
logic is optimized across the module borders. At synthesis, with ideal
clocks and wires by fan-out, the worst slack is -81.4 ps on a lambda
product of the cost unit (``rate_held`` to ``product``), against -65.7 ps
on the dispatch's slot-1 path without the patch. Total negative slack is
-3,079.7 ps against -4,403.1 ps, and 94 endpoints fail against 222. None
of the registers that the patch adds or feeds is among the failing
endpoints.

6 Not checked
=============

No layout was run, so the timing of the patched netlist after placement
and routing, the utilization in the fixed outline and the setup margin
at SS are not known. The multiplier path above is not changed by the
patch, but its slack at synthesis moved by 15.7 ps. Mutants, coverage and
equivalence were not run. Attempt 2 was not run in Verilator. The rate
bench ran with seed 1 only, and depth-first traffic only in the
workload's search window. The fold wait is a rule of thumb on the lanes'
reads of B0 in the last two cycles, and its bound of 31 cycles was not
varied.
