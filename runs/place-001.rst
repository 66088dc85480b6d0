..
   ---------------------------------------------------------------------
   place-001.rst  First placement of the synthesized netlist
   ---------------------------------------------------------------------

=================================================
Run place-001: first placement of the pse netlist
=================================================

1 Run
=====

The netlist of run synth-001 (``build/synth/pse.synth.v``, sha256
``90d0e4d4...``) was taken through the floorplan and placement by ``make
place``, with the flow of commit ``b69da68``. The outline was computed from
the netlist at 53%, the flops were swapped for scan flops after the floorplan
and the 20 chains were stitched after global placement. Placement was
timing-driven, with the slow and fast corners, 5% derates, the 33 ps setup
uncertainty and parasitics estimated from the placement. The whole run took
1.6 minutes on 6 threads.

2 Results
=========

The figures of both placement stages are listed below, against the target of
the first placement.

======================  ==============  ==============  ================
Figure                  Global          Detailed        Target
======================  ==============  ==============  ================
Worst setup slack (SS)  -617.5 ps       -593.9 ps       -56 ps or better
Setup TNS               -347,766 ps     -341,467 ps
Worst hold slack        9.2 ps          9.3 ps
Cells                   69,290          69,297
Cell area               9,703 um2       9,704 um2
Utilization             56.28%          56.28%          53% at the start
Density overflow        0.099
SLVT share              5.3%            5.3%            28% at most
======================  ==============  ==============  ================

The outline is 220.644 x 183.870 um (1.2000:1), and the netlist starts at
52.95% of the core. ``make check-layout`` passed all 17 checks, and ``make
check-layout-fault`` failed on the moved pin as it must:

::

   PASS  utilization_start      52.95% of the core from 59202 synthesized cells and macros (53% +/- 0.5)
   PASS  macro_shape            north 0 1 2 3, south 4 5 6 7, east 8, bank nearest the middle of the north row: 0
   PASS  scan_chains            20 chains, longest 501 (limit 600, plan 560)
   PASS  scan_enable_tree       9619 of 9619 enable pins reached, 0 inverted, widest net drives 68 (limit 100)
   check_layout: 17 checks, 0 failed

The early sign-off run (``signoff run ... --early build/flow/pse.placed.def``,
from a copy of ``signoff/pse.toml`` made while ``design.json`` was not yet in
the checkout) passed its lock, placement (taps on all 66,554 cells),
constrained, exceptions and sdc checks, with SIGNOFF PARTIAL. The placed layout
is shown below (``make picture``), with the north row B1, B2, B0, B3 from
west to east and the keep-out in the north-east corner.

.. image:: place-001.png

3 Worst paths
=============

The target is missed by 538 ps, and the misses come from three unit paths
that synthesis already reported (its worst slack was -709 ps with ideal
wires). Placement recovered part of that, so the paths below need RTL
changes, not flow settings. The worst path of each cause after detailed
placement is listed below.

==========================================  ===========================================  ========
Start                                       End                                          Slack
==========================================  ===========================================  ========
``u_version.pending[254]``                  ``u_bank_3.u_sram.u_low/addr_in[0]``         -594 ps
``u_cost.lambda_active[3]``                 ``u_cost.product[2][42]``                    -552 ps
``g_lane[1].u_lane.rq_valid``               ``g_lane[3].u_lane.rate_total[5]``           -312 ps
``u_dispatch.u_beats.read_pointer``         ``u_dispatch.cand_ready``                    -134 ps
==========================================  ===========================================  ========

The misses by unit, from ``pse_detail_place.rpt``, are:

::

   units                                        endpoints     worst
   u_version -> u_bank_3                                4    -593.9
   u_cost -> u_cost                                   417    -550.4
   u_version -> u_version                             258    -529.8
   g_lane[1] -> g_lane[3]                              60    -312.2
   g_lane[3] -> g_lane[3]                              29    -157.9
   u_dispatch -> u_dispatch                             7    -134.2

The causes are:

- ``u_version``: the pending bits of the merge engine pass through a ripple
  chain of about 100 AOI and OA331 gates before the row address reaches all
  18 macros. The search takes 1.4 ns alone. A tree priority encoder, or the
  selected row registered before the address mux, removes it.
- ``u_cost``: the lambda multiplier (16 by 28 bits) ends in a ripple carry of
  about 25 full adders and fits in no single cycle (1.6 ns). It needs a
  second pipeline stage or a carry-lookahead final adder. The 417 endpoints
  are the product bits of all four lanes.
- ``pse_lane``: a lane's request valid reaches the other lanes' rate
  accumulation through the shared arbitration at the top level (470 ps), and
  the 28-bit rate sum then ripples through 20 full adders. Registering the
  grant, or a faster adder for ``rate_total``, removes it.
- ``u_dispatch``: ``cand_ready`` is computed from the beat buffer's read
  pointer through the lane queues' counts in the same cycle (7 endpoints).

Hold is met at placement (9 ps) with ideal clocks, and is judged again after
the clock tree.

4 Not checked
=============

No timing repair beyond the placement's own sizing and buffering was run,
since the misses are far beyond what repair recovers. The scan shift of the
chains was not simulated. Routing congestion was only estimated (the top 1%
of the bins at 1.02 of capacity).
