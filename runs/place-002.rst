..
   ---------------------------------------------------------------------
   place-002.rst  Placement with setup repair
   ---------------------------------------------------------------------

=================================================
Run place-002: placement with setup repair
=================================================

1 Run
=====

The netlist of run synth-001 was placed again with the flow of commit
``0df0fa0``, which adds a setup repair after detailed placement. The repair
sizes, buffers and rebuilds logic on the failing paths, then the cells are
legalized again and the parasitics estimated from the placement. Flops stay
LVT and no RVT cell is used, as in synthesis. Everything before detailed
placement is as in run place-001, whose figures are repeated.

2 Cause and fix
===============

Run place-001 left the setup slack at -594 ps, because the flow's placement
stage sizes only for slew and load. A first repair in a separate session took
the worst slack to -74 ps, but that session read no list of unusable cells:
it changed 111,257 cells to RVT and some flops to SLVT, which the Vt rules of
the specification do not allow. The repair now runs in the detailed placement
stage with the flow's list.

The first such run then failed ``make check-layout``:

::

   FAIL  scan_enable_tree       9619 of 9619 enable pins reached, 0 inverted, widest net drives 128 (limit 100)

The functional constraints hold ``scan_en`` at 0, so the repair took its tree
for a constant net and removed buffers from it. The 198 buffers and the nets
of the tree are now marked so that no step changes them, and the check
passes again with at most 68 pins on a net of the tree.

3 Results
=========

The figures of each step are listed below.

======================  ==============  ==============  ==============  ================
Figure                  Global          Detailed        Repaired        Target
======================  ==============  ==============  ==============  ================
Worst setup slack (SS)  -617.5 ps       -593.9 ps       -219.5 ps       -56 ps or better
Setup TNS               -347,765 ps     -341,467 ps     -56,754 ps
Worst hold slack        9.2 ps          9.3 ps          9.3 ps
Cells                   69,290          69,297          69,281
Cell area               9,703 um2       9,704 um2       9,752 um2
Utilization             56.28%          56.28%          56.40%
SLVT share              5.3%            5.3%            5.6%            28% at most
======================  ==============  ==============  ==============  ================

All 17 layout checks pass, and the check fails on the moved pin of ``make
check-layout-fault`` as it must. ``signoff run signoff/pse.toml --early
build/flow/pse.placed.def`` passed lock, placement (taps on all 66,538
cells), constrained, exceptions and sdc, with SIGNOFF PARTIAL. With the larger cells of the repair, the
placed drop estimate of the grid rose from 3.1% and 3.3% (run ir-001) to 3.5%
and 3.7%, at the timer's default activity.

The repair is not repeatable to within a few tens of ps. Repairs of the same
detailed placement in separate sessions, with the same cell rules, ended
between -170 and -255 ps, and at -200 ps with the placer's high effort. No
setting was kept from these trials, since the worst path needs an RTL change
in any case.

4 Worst paths
=============

The target is still missed by 164 ps. After the repair, the worst path of each
cause is as listed below.

==========================================  ===========================================  ========
Start                                       End                                          Slack
==========================================  ===========================================  ========
``u_version.pending[254]``                  ``u_bank_7.u_sram.u_high/addr_in[0]``        -220 ps
``u_cost.lambda_active[2]``                 ``u_cost.product[1][39]``                    -197 ps
``g_lane[3].u_lane.rate_total[0]``          ``u_cost.product[3][40]``                    -185 ps
``g_lane[3].u_lane.rr_op[40]``              ``g_lane[3].u_lane.forward_data[119]``       -139 ps
``u_dispatch.u_beats.read_pointer``         ``u_dispatch.cand_ready``                    -74 ps
==========================================  ===========================================  ========

The misses by unit, from ``pse_repair.rpt``, are:

::

   units                                        endpoints     worst
   u_version -> u_bank_7                                4    -219.5
   u_cost -> u_cost                                    25    -196.5
   g_lane[3] -> u_cost                                 18    -185.3
   u_version -> u_version                             258    -153.7
   g_lane[3] -> g_lane[3]                              56    -139.0
   u_dispatch -> u_dispatch                             2     -74.4

The merge row search of ``u_version`` is still the worst path and drives all
18 macro addresses, so it needs the RTL change of run place-001 (a tree
priority encoder, or the row registered before the address mux). The lambda
product in ``u_cost`` now misses from both its operands, lambda and the lane's
``rate_total``, so a second pipeline stage there removes both rows. The
lanes' own misses are the adaptation stage A, from the registered read
operands to the forward register, which the specification names as a hard
stage.

5 Not checked
=============

The equivalence of the repaired netlist (``build/flow/pse.placed.v``), whose
repair rebuilt logic cones, was not run here. Hold is judged after the clock
tree. The scan shift of the chains was not simulated.
