..
   ---------------------------------------------------------------------
   synth-001.rst  First synthesis of the complete RTL
   ---------------------------------------------------------------------

==============================================
Run synth-001: first synthesis of the pse RTL
==============================================

1 Run
=====

The complete RTL at ``LANES`` = 4 (the units of commit ``ddce913``, read
in the order of ``design.json``) was synthesized by ``make synth`` at the SS corner, with
LVT flops and clock gates, SLVT allowed for logic, and the 1,111 ps clock of
``constraints/func.sdc``. The netlist is ``build/synth/pse.synth.v``, and
``make equivalence`` then proved it equal to the RTL. The withdrawn-view check
passed at every stage.

2 Cells by unit
===============

The counts below are those of ``build/synth/pse.units.txt``. Each unit
includes its submodules, and the top level holds the reset synchronizers,
crossings and glue of ``pse``. The area includes the 18 SRAM macros, which
are counted under the banks (687.97 um2 each). The estimate is that of the
specification, section 9.4.

==============  =========  ======  =====  =====  ========  ========  ========
Unit            Instances  Cells   Flops  SLVT   Area um2  Estimate  Estimate
                                                           cells     flops
==============  =========  ======  =====  =====  ========  ========  ========
pse_dispatch    1          5,044   1,937  88     894.0     7,000     2,400
pse_lane        4          20,467  2,612  279    2,832.6   18,000    3,000
pse_version     1          15,412  2,683  213    2,204.2   16,000    2,300
pse_bank        9          2,925   0      10     12,809.6  5,000     300
pse_cost        1          9,060   1,432  608    1,313.6   3,000     500
pse_context     1          830     443    0      161.3
pse_apb         1          180     70     0      30.7
pse_counters    1          1,757   403    98     247.1     3,000     1,000
Top level                  3,527   6      663    270.8
Total                      59,202  9,586  1,959  20,763.9  52,000    9,500
==============  =========  ======  =====  =====  ========  ========  ========

The estimate gives context, APB and counters together (2,767 cells and 916
flops as built), and its total is shown without its 5,000 buffers and clock
tree cells of placement. The standard cells take 8,380 um2 and the macros 12,383 um2.
SLVT is 3.3% of the cells, against the limit of 28%. The cost unit is three
times its estimate, because each lane has its own lambda multiplier and
every level keeps its best cost and split sums. Dispatch and the banks come
in under their estimates.

3 Lane count
============

The rule of the specification (section 9.4) sets ``LANES`` to the count
whose first synthesis comes nearest to 50,000 instances as placed. The same
RTL was therefore also synthesized at ``LANES`` = 3 with the same script, as
a reference figure only.

=======  =======  ======  ========  ====================================
LANES    Cells    Flops   Area um2  As placed
=======  =======  ======  ========  ====================================
4        59,202   9,586   20,763.9  69,297 (placement of this netlist)
3        49,074   8,531   19,396.0  about 59,000 at the same growth
=======  =======  ======  ========  ====================================

Placement added about 10,100 instances (taps, buffers and repair) to the
four-lane netlist. At three lanes the block comes nearer to 50,000, so the
rule points to ``LANES`` = 3 with a throughput target of 1.5 symbols per
cycle. The parameter belongs to the RTL and is not changed by this run.

4 Timing
========

Synthesis estimates that the clock is missed by 676 ps, and its own report
(ideal clocks, wires by fan-out) gives a WNS of -709 ps and a TNS of
-1,092 ns. Static timing of the netlist in OpenSTA with the slow Liberty and
``constraints/func.sdc`` (ideal clocks, no wires) gives a WNS of -512 ps, a
TNS of -396 ns and a worst hold slack of -12 ps. Its 1,559 failing setup
endpoints fall as follows.

=====================  =========  ==========
Endpoints in           Failing    Worst ps
=====================  =========  ==========
u_cost                 769        -400.0
u_version              258        -512.0
g_lane[0] to [3]       355        -334.8
u_dispatch             88         -122.3
u_counters             53         -26.2
u_bank (SRAM address)  36         -509.3
=====================  =========  ==========

Two paths cause most of the miss, and both need an RTL change, because a
clock missed this far makes synthesis relax every other path too.

- The merge engine of ``pse_version`` finds the lowest pending row of a
  256-bit map with a loop, which is built as a chain, and the row goes on
  through the bank arbiter to every SRAM address in the same cycle:

  ::

     Startpoint: u_version.pending[254]$_SDFFE_PP0P_
     Endpoint: u_version.pending[171]$_SDFFE_PP0P_
            1574.0   data arrival time
            1062.0   data required time
            -512.0   slack (VIOLATED)

  A registered next row (searched one cycle ahead) or a tree search removes
  both this path and the 36 SRAM address endpoints.

- The lambda products of ``pse_cost`` are formed in one cycle from
  ``lambda_active`` to ``product`` (-400 ps). The product needs a pipeline
  stage, or the carry-save tree that the specification allows.

The lane endpoints start in ``u_version.target`` and end in the rate
accumulators, so they should be judged again after the merge fix. Hold is
not timed at synthesis, and the -12 ps at the SRAM inputs is left to hold
repair in the layout flow.

5 Equivalence
=============

The netlist was proved equal to the RTL in about 30 s, with ``scan_en`` held
at 0, both clocks listed and the scan outputs taken off both designs. The
placed netlist of the same RTL, with scan flops swapped and chains
stitched, was proved equal too. The
RTL reads past the end of arrays in nine places (``pse_dispatch.sv`` lines
383, 414 and 629, ``pse_version.sv`` lines 138, 177 and 294, ``pse_cost.sv``
lines 203, 225 and 266), so an unknown value of the RTL was taken as a
don't-care there. Arrays of 2^n entries or a default value would let the
proof run without that allowance.

6 Checks seen to fail
=====================

The withdrawn-view check was run once on a planted input. In a copy of the
project whose kit had the stock 256x128 LEF put back by
``tests/faults/withdrawn_view.sh``, it printed the lines below and exited
with 1. It also failed on a netlist instance, a DEF component and a flow
setting that named the stock platform, and exited with 2 without a kit copy.

::

   withdrawn: build/kit/asap7/lef/fakeram_256x128.lef (file name)
   withdrawn: build/kit/asap7/lef/fakeram_256x128.lef
   withdrawn: FAIL, fakeram_256x128 is still referenced

The equivalence job was run twice on a damaged copy of the placed
netlist. With every AND2 gate changed to an OR2 it found a difference at
``apb_pready`` in 3 minutes and exited with 1. With a single AND2 changed it
ended after 16 minutes without an answer (exit 2), because no reset is
named in the job. ``make equivalence`` fails on both, since only exit 0 passes.

7 Not checked
=============

Timing here rests on ideal clocks and on a typical-only SRAM view with its
10% derate, so all figures of section 4 are estimates. The shift mode was
not timed at synthesis. The three-lane figures come from one extra run that
is not part of the build.
