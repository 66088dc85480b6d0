..
   ---------------------------------------------------------------------
   place-003.rst  Three-lane placement with the cost path split
   ---------------------------------------------------------------------

======================================================
Run place-003: three lanes, setup met at placement
======================================================

1 Run
=====

The RTL of commit ``ac7a4a7`` (``LANES`` = 3) was synthesized by ``make
synth`` and placed by ``make place`` on 8 threads, then proved equal to the
RTL by ``make equivalence`` and held to the floorplan targets by ``make
check-layout``. The early sign-off run on the placed DEF passed.

2 Changes since place-002
=========================

Four RTL changes came between the runs. ``LANES`` went from 4 to 3 by the
sizing rule of the specification (section 9.4). The 32-bit saturating
counters of ``pse_counters`` add their step in the low byte and only select
the increment of the upper bits. The cost unit registers the closing sums
of the lanes before its multipliers and forms lambda times rate as four
16 x 7 partial products, which the next stage adds with the distortion. A
register request of ``pse_apb`` now waits for the core reset flag.

At synthesis the worst endpoints moved as shown below.

=========================================  ===============  ===============
Endpoint group                             Before (ps)      After (ps)
=========================================  ===============  ===============
``u_cost/product`` (lambda times rate)     -75.7            -62.8
``u_counters/records_count``               -36.8            met
``u_dispatch/beat``                        not listed       -130.2
=========================================  ===============  ===============

The synthesis slacks take wires by fan-out and leave nets unbuffered. The
dispatch beat register is loaded under a select of 167 loads there, which
the placement's repair buffers.

3 Results
=========

The placement meets setup at the slow corner with margin, as shown below.

==============  ========  ========  ========  =========  ========  ==========
Stage           WNS ps    TNS ps    Hold ps   Overflow   Cells     Area um2
==============  ========  ========  ========  =========  ========  ==========
global_place    27.9      0.0       0.2       0.0986     59,762    21,280.6
detail_place    28.6      0.0       0.1                  59,774    21,281.4
repair          58.6      0.0       1.2                  59,695    21,347.7
==============  ========  ========  ========  =========  ========  ==========

The closest setup endpoints are the skid register of the candidate port
(1.2 ps) and the APB request registers (9 ps), all from input ports at their
budgets. The layout check reports::

    PASS  utilization_start      52.95% of the core from 52312 synthesized cells and macros (53% +/- 0.5)
    INFO  utilization_placed     56.08% of the core as placed
    PASS  slvt_share             1938 of 57213 cells SLVT, 3.4% (limit 28%)
    PASS  scan_chains            20 chains, longest 492 (limit 600, plan 560)
    check_layout: 18 checks, 0 failed

The die is 216.108 x 180.090 um. The instance count, 59,774, is 20% above
the plan's 50,000. Three lanes is still the count nearest to it, since four
lanes placed at 69,297 before the timing changes.

.. image:: place-003.png
