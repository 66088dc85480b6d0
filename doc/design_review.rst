..
   ---------------------------------------------------------------------
   design_review.rst  Review of the pse plan and its fixes
   ---------------------------------------------------------------------

==========================================
Hitching-PSE design review
==========================================

1 Method
========

The plan was reviewed before any design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, its budgets
were recomputed across boundaries and corners, and only faults that could be
shown with a failing case were kept. The plan was then fixed. A second pass
over the fixed plan found six further cases (S1 to S6), each of which held
for the plan. Closure of the routed block found one more (S7), which
changes the clock plan. Every fix below is part of the specification
(doc/spec.rst), and the section that holds it is given in brackets.

A finding is high when it gives a wrong result, a hang or a missed target in
legal operation, and medium when it needs a producer fault or puts a budget
at risk.

2 Findings
==========

The findings, their fixes and the test or run that covers each are listed
below.

====  ==========================================  ========  ======================================  ============================
ID    Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R1    With end and decide as records of their     high      End, split, decide, ``sb_end`` and      Workload run,
      own, an 8x8 block of four candidates with             ``store`` are flags on a record, and a  ``symbol_rate_milli``
      10 symbols each needs 45 records for 40               record with ``nsymbols`` = 0 carries
      symbols. Two slots per beat then carry at             rate and distortion alone (6).
      most 1.78 symbols per cycle.
R2    The winner of one 8x8 block is folded and   high      Views are bank masks, and a freed bank  Model property, bench case
      its bank freed. The next block's fourth               leaves every view in the cycle its map  with four candidates per 8x8
      candidate gets that bank, while the three             is cleared (4.2).                       block
      candidates opened before still hold it as
      their newest ancestor and read its new
      owner's rows.
R3    Two records of one lane arrive three        high      The bounds are counted from the lane's  Pipeline model, bench run
      cycles apart, and the second one's read               input register. A hit is written by     with gaps of 2, 3 and 4
      falls in the write cycle of the first one             E5, and a write that meets a read       cycles on one row and on
      on the trial bank. Holding either one                 waits one cycle in the write-hold       different rows
      broke the six-cycle bound, then counted               register, which stage A forwards from
      from the candidate input register.                    (3).
R4    A merge of 20 rows into a SPLIT bank is     high      A decide waits for merges on its        Model property, bench case
      running when the level above decides. The             block's banks, and no bank is freed     with a decide during a merge
      losing SPLIT bank is freed and reused                 while a merge uses it. A losing SPLIT
      while rows are still copied into it, and a            branch is freed with its committed
      winning SPLIT branch leaves its unmerged              children, and a winning one takes them
      children out of every later view.                     along in order (4.3, 4.4).
R5    Parent P has an older child C1 and a newer  high      The oldest committed child is folded    Model property, bench cases
      child C2, both holding row r. Folding C2              first (4.4).                            with four candidates per 8x8
      first leaves C1 above P, and a read of r                                                      block and a decide during a
      returns C1's older row.                                                                       merge
R6    A record accepted in the cycle after a      high      Load, run and store phases. The store   Bench run across two tiles
      superblock end with ``store`` opens a                 flag stops dispatch, the store sends    with a record offered in
      branch and blocks the load, and a context             all 256 rows, and only then are rows    every cycle at the boundary
      load can overwrite B0 before the store has            loaded (7).
      read it.
R7    With a toggle crossing, an APB reset alone  high      A four-phase request and acknowledge    Bench runs resetting each
      after one lambda write clears the request             whose reset values make no edge, with   domain alone after one and
      toggle, and the core takes the change as a            the core's reset state synchronized     two lambda writes and in
      new write of zero.                                    into ``pclk`` and answered by           mid-write
                                                            ``apb_pslverr`` (8.2, 8.3).
R8    A duplicated record reopens a finished      medium    A decide closes its level, and a        Bench run with a lost branch
      tag. That branch never ends, and the next             branch still open is closed as a loser  end and a duplicated record
      decide of its level waits for it forever.             with the sticky error (4.3).
R9    The four candidates of a block start on     high      One read serves every lane that asks    Directed run with four
      the same rows, all newest in one                      one bank for the same row in one        same-row misses,
      single-port bank, and are served one read             cycle (4.2). The warm-row rate stays    ``search_rate_milli``
      per cycle, which halves the rate of                   the sustained-rate measure, and the
      partition-search traffic.                             depth-first rate is reported beside
                                                            it (9.1).
R10   Four SPLIT ancestors and four 8x8           high,     None beyond the rule, because the       ``search_rate_milli``,
      candidates fill the eight pool banks. The   partly    bank count is fixed by the              reported with its cause
      fourth candidate of each leaf block waits   fixed     requirements. The producer sends the
      for the previous winner's fold, and lanes             shortest candidate last, lanes above
      beyond four add nothing at the two deepest            four serve the upper levels, and the
      levels.                                               sustained rate is measured on warm
                                                            rows (5).
R11   The version manager's 32 selects of 256:1   medium    The estimate is corrected, and          Cell count per unit of the
      and its per-bit set and clear logic need              ``LANES`` is set on the measured count  first synthesis
      about 16,000 cells, not 9,000, which puts             of the first synthesis (9.4).
      the total near 57,000 at four lanes.
R12   With one feed point per bump and bumps      medium    Each bump feeds the M9 straps under     IR run on the first
      50 um apart, the macro rows at about                  its pad, and M8 and M9 are widened      floorplan
      1.6 W/mm2 were estimated above the 2%                 over the macro rows (10.4).
      drop limit.
S1    Two records of candidate B still wait in    high      A decide takes effect in stream order   versions run, case "C1
      lane 1's FIFO when candidate C's last                 and waits for every record accepted     decide overtakes a queued
      record, carrying the decide, reaches the              before it in every lane. Only a branch  branch end"
      cost unit through lane 2. B's cost is                 whose end does not precede it, and
      compared without them, and B's bank is                undecided deeper branches, are closed
      cleared with two writes still to come.                as losers (4.3).
S2    A SPLIT branch at level 2 ends with its     high      A record that opens a branch is held    versions run, cases "C2
      last write still in stage W when its first            in dispatch until its parent has        child opens before the
      child at level 3 opens, and the child's               closed and every earlier decide has     SPLIT branch's last write"
      view reads the row before that write. A               finished its rollback and re-tag, and   and "C3 next block opens
      child opened while an earlier decide is               only then is its view set (4.3).        before the decide re-tags"
      still re-tagging its winner misses the
      winner's bank altogether.
S3    A lane's miss waits one cycle for a shared  high      A delayed read stalls the lookups       pipeline run, case "C4
      bank that a merge copy holds. The next                behind it, so reads of one lane stay    delayed miss read followed
      symbol, on the same row two cycles behind,            at least two cycles apart and the       by reads two cycles apart"
      now reads one cycle after it and reaches              forward and write-hold registers
      stage A before the first result is in the             suffice (3.2).
      forward register, so it adapts a stale
      row.
S4    A core reset pulse of two ``clk`` cycles    high      The core-in-reset flag of the ``pclk``  registers run, "core pulse
      falls between two ``pclk`` edges while a              side is a ``pse_reset_sync`` that       in the setup phase" and
      ``LAMBDA`` write waits for its                        ``rst_n`` asserts and ``pclk``          "in the access phase of a
      acknowledge. The core forgets the request,            releases, so after a pulse of any       write"
      the ``pclk`` side never samples the reset,            length the access completes, with
      and the access waits forever with                     ``apb_pslverr`` if the core has not
      ``apb_pready`` low.                                   executed it. No request is raised
                                                            while the flag is high (8.2).
S5    At the picture's right edge only the left   high      Record bits 92:85 carry the block       versions run, case "right
      half of a superblock lies inside, and the             index, and the decision copies it from  edge"
      producer sends only the 64x64 blocks with             the record that carries the decide
      Z-order indices 0 and 128. An index                   (6).
      counted from the decisions gives the
      second one index 64.
S6    ``LAMBDA`` is written while the candidates  high      A lambda write goes to a pending        registers run, "lambda at
      of a 16x16 block are priced. Candidate A's            register that becomes active only       the boundary"
      cost is formed with the old lambda and                between superblocks (6).
      candidate B's with the new one, and the
      decide compares the two.
S7    The stock clock tree clocks the 18 SRAMs    medium    Each SRAM gets a clock buffer of its    Hold report by endpoint
      on a tree of their own, and a buffer                  own beside its clock pin, fed one       class, run route-004
      shared by both macros of a bank loads them            level above the register leaves, and
      with 50 fF. The SRAM clocks then arrive up            the channel end beside the clock pins
      to 90 ps after the registers at FF, the               is kept free for it. Hold cells at the
      50 ps SRAM input hold misses by up to                 SRAM inputs fell from 4,705 to 547
      65 ps, and hold repair puts 4,705 buffers             (8.1).
      on the 1,332 SRAM inputs.
====  ==========================================  ========  ======================================  ============================

3 Suggestions not taken
=======================

Fixing ``LANES`` at 4 was proposed twice. The requirements let the lane count
range from 3 to 6 by size with the throughput scaling to match, so the count
of the first synthesis still decides it, and the pool limit of R10 is stated
in the specification.

A third candidate slot per beat was proposed. The record flags of R1 remove
the need for it.

4 Review of the four-lane derivative
====================================

The derivative ``pse4`` (specification, section 12) was reviewed once before
its RTL was changed, from its plan and the three-lane block's run records
and RTL, across ordinary operation, limits and mode changes, and budgets.
Limits, errors and mode changes at four lanes showed nothing beyond R10. The
four findings, their fixes and the test or run that covers each are listed
below.

====  ==========================================  ========  ======================================  ============================
ID    Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R15   1.0 reached no global-route overflow only   high      Global routing of the first four-lane   Run pse4-place-001, wiring
      with a fifth of M2 and M3 held back, and              placement, with the nets that cross     counts before and after,
      the west face of B8 was near detailed                 B8's face and the area under B0         and the cell count of the
      routing's capacity. At four lanes the lane            counted; lane placement and any guides  banks (run pse4-synth-001)
      write nets to each bank grow from 384 to              follow from the counts. B0's lane
      512 and the read-mux inputs from 3,456 to             write port is tied off (12.4).
      4,608, and B0 still takes every lane's
      write data under the most congested area.
R16   Two slots carry exactly what four lanes     medium    An end record is taken from either      Workload run,
      consume. With an opening or an end alone              slot, an opening shares its beat with   ``symbol_rate_milli`` with
      in its beat, warm-row traffic that changes            a plain record, and a lane takes its    branch changes at a stated
      branch every 100 records reaches about                next branch once the previous end is    length, and a directed case
      1,961 symbols per 1,000 cycles, and an                routed (12.3).                          of back-to-back branch
      opening that waits for a lane stalls every                                                    changes on all four lanes
      lane behind it.
R17   The cost unit came in at three times its    medium    The worst-case rate of branch closes    Cells per unit of run
      estimate, mostly in one lambda multiplier             is derived. A shared multiplier serves  pse4-synth-001, hold cells
      per lane, although a branch forms its cost            the sustained rate but delays a decide  by endpoint class of run
      once, at its end.                                     after closes that come together, so     pse4-route-001
                                                            the four stay (12.5).
R18   The stage budgets left out the launching    medium    The budgets are corrected to about      Worst path of each stage at
      flop's clock-to-output, about 65 ps at SS.            0.94 ns between registers and 0.91 ns   the first placement, run
      The adaptation loop is already 1.0's                  into the SRAM inputs (9.3), and the     pse4-place-001
      worst path, and the fourth lane adds load             first placement is judged stage by
      and wire to stages L, Q and W.                        stage.
====  ==========================================  ========  ======================================  ============================

Keeping the cell ceiling of ``pse4`` at 100,000 was proposed and not taken.
The ceiling is a sanity bound at twice the level's own estimate, because
synthesis settings alone move the count by half. Hold and clock-tree cells
are held instead by the project's own bar by endpoint class (fewer than
4,000 hold cells).

5 Review of release 2.2
=======================

Release 2.2 of ``pse4`` gates each SRAM's clock (specification, section
12.7). Its plan was read once against the clock-finishing stage, the SRAM
wrapper and the figures of release 2.1, before any change. The five
findings, their fixes and the test or run that covers each are listed
below.

====  ==========================================  ========  ======================================  ============================
ID    Failing case                                Severity  Fix                                     Covered by
====  ==========================================  ========  ======================================  ============================
R19   The tap is a whole buffer level, and a      high      The tap level stays, and the gate is    Clock report's SRAM offsets
      weak gate in place of the macro's buffer              ICGx3, whose delay at the macro's pin   and hold cells by class,
      clocks the macro later at FF, so the SRAM             load is within 2 ps of the 2.1 buffer   2.1 against 2.2, run
      hold cells grow.                                      at SS and FF.                           pse4-route-005
R20   The clock-finishing stage traces macro      high      The gate is in a 2.2-only copy of the   ``make pse4-sram-gates`` on
      clock pins through buffers and inverters              wrapper (``pse4-gates.patch``). A       the final layout, its fault
      only, a patched trace would bypass the                2.2-only floorplan hook fixes each      case on a bypassed pin, and
      gate silently, a gate added by the flow               gate where the 2.1 buffer stood, and a  2.1 rebuilt equal to its
      fails the RTL comparison, and editing                 2.2-only form of the stage ties its     manifest (run release-2.2)
      shared files changes 2.1's rebuild.                   clock to the tap.
R21   The goal needs the pairs idle on about      medium    Each pair's duty was measured first:    Duty table (run
      38% of cycles, and an enable formed from              8.8 to 32.1%, idle 77.3% on average,    pse4-duty-001) and the
      requests still clocks a stalled or losing             with no enabled cycle without a grant,  sign-off power of run
      request.                                              so the enable stays formed from         pse4-route-005
                                                            requests.
R22   The enable's setup deadline is one gate     medium    The slack into the chip-enable pins     ``make pse4-sram-timing``
      delay earlier than the chip-enable pin's,             was read first; the gates' enables      at SS and FF, run
      and the OR of six request terms crosses               meet setup with over 250 ps, so the OR  pse4-route-005
      the die on lane reads.                                is not restructured.
R23   Gating in shift by the functional enable    medium    The gates' test enable is ``scan_en``.  Scan shift check, the unit
      would make the macro clocks depend on                 A unit test of the 2.2 wrapper counts   test ``make
      scanned data, and a mutant holding a                  the edges at each macro against its     pse4-sram-unit`` and its
      gate's enable at 1 changes power only.                enable; such a mutant fails it.         fault case, in CI
====  ==========================================  ========  ======================================  ============================
