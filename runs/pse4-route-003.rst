..
   ---------------------------------------------------------------------
   pse4-route-003.rst  Layout and sign-off of the decide patch
   ---------------------------------------------------------------------

===========================================================
Run pse4-route-003: layout and sign-off of the decide patch
===========================================================

1 Run
=====

Run pse4-rate-001 made ``pse4/pse4-decide.patch``, which starts the winner
search of a decide in the drain and lets a root fold's reads wait for the
lanes' reads of B0. The bench's ``branch_rate_milli`` rose from 1,769 to
1,843. This run laid the patched sources out in the fixed outline with
``make pse4-final`` (8 threads, commit ``1bece56``) and ran the whole
sign-off with ``make pse4-signoff SIGNOFF_FLAGS=--record`` on that layout.
Its recorded figures were not committed, because the run failed.

2 Layout
========

Synthesis gave 66,308 cells and 11,176 flops, against 66,709 and 11,161
without the patch. The outline, macro slots, pins and grid are those of
run pse4-route-002. The figures of the flow are listed below.

====================================  ==================  ==================
Figure                                pse4-route-002      pse4-route-003
====================================  ==================  ==================
Setup, func, SS                       +64.4 ps            +64.3 ps
Hold, func, FF                        +3.9 ps             +4.2 ps
Hold, shift, FF                       +4.8 ps             +4.9 ps
Hold cells                            3,006               2,508
Global-route overflow, last routing   0                   2 tracks on 2 M4
                                                          edges
Detailed-route violations             0                   0
Write paths into the SRAMs, SS        +168.9 ps           +186.8 ps
Read paths from the SRAMs, SS         +372.7 ps           +334.5 ps
Placed instances                      75,935              75,959
Power at the workload                 90.6 mW             91.8 mW
Static IR drop, worst rail            1.42%               1.43%
====================================  ==================  ==================

The hold cells are 189 at SRAM inputs, 1,406 at scan inputs, 28 between
registers and 885 at input ports. The first global routing ended without
overflow, and the second routing of the repaired netlist
(``pse4/grt_again.tcl``) left two M4 edges over by one track each, at
x = 120 um, y = 122 and 127 um, among lane and version-manager cells::

    M4              905263        304183           33.60%             1 /  0 /  2
    [INFO GRT-9011] Tightest area (111.7, 110.6) (114.0, 114.0) um: 116% of what detailed routing can fill; 2.6% of the die is above 100%.

Detailed routing ended with 0 violations, and sign-off's DRC passed.

3 Sign-off
==========

The run ended with::

    SIGNOFF FAIL pse4 (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, the bench with ``branch_rate_milli`` 1,843 and
``search_rate_milli`` 424, gate-level runs 24 of 24, and ``equiv``
between the synthesized and the final netlist. The comparison of the final
netlist with the RTL failed::

    FAIL  rtl          4 of 6 items passed, 2863 s
            fail registers: 1719 of 11173 registers' next states differ from the RTL: g_lane[0].u_lane.add_pending, ...
            fail macros: 592 of 1350 macro inputs differ from the RTL: u_bank_8.u_sram.u_low/addr_in[0], ...

The registers listed in its points file lie in the version manager (valid
maps, pending rows, lane views, own banks and the fold candidate), the
lanes and the dispatch queues, and the macro inputs are those of B8. The
project's equivalence run of the same synthesized netlist against the same
RTL (``make equivalence`` with pse4's design description and synthesis
folder) ended::

    Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one) ...

The two differ in method. The sign-off command pairs the registers by
name and compares their next states from matching states, and the
equivalence checker compares the outputs from reset with the registers
free. A difference in states that reset never reaches would fail the
first and not the second, but that was not shown. The project's checks
on the layout all passed (layout check, clock report with 7.3 to 9.9 ps
of port-register spread, its fault case, the scan shift through 22 chains
and its fault, the four-state reset run, the withdrawn-view check).

4 Decision
==========

The patch met every layout target, but its sign-off failed and the cause
was not found in the time of the release. Release 2.0 therefore leaves it
out (``PSE4_PATCH_ORDER`` in ``pse4/pse4.mk``) and keeps the layout of run
pse4-route-002, which ``make pse4-final`` built again with the same GDS
(``0cbb9de0...``). The patch stays in ``pse4/`` for a trial build in a
folder of its own.

5 Open
======

* The cause of the failed RTL comparison. The next step is to compare the
  unit netlists with the RTL one unit at a time (cost unit, dispatch,
  version manager), with the registers paired, to find the first register
  whose next state differs and the state in which it does.
* The two M4 edges over capacity after the second global routing.

6 Finding
=========

Run pse4-rtl-001 found the cause of the failed ``rtl`` check. It was not
the build: laid out again in a checkout and build folder of its own, with
its sources checksummed before and after, the layout failed the check in
the same way. Nine reads of the RTL by an index that can pass the end of
its array gave x in states that reset never reaches; the check compares
the next states from any matching state and reached them, and the root
fold's wait on the lanes' B0 reads changed the values that synthesis chose
there. ``pse4/pse4-ranges.patch`` pads those arrays to 2^n entries, and
with it the check passes. The edges over capacity are answered by a gate
that stops the layout before detailed routing (run pse4-route-004).

