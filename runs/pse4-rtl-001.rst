..
   ---------------------------------------------------------------------
   pse4-rtl-001.rst  Why the RTL comparison of the decide patch failed
   ---------------------------------------------------------------------

========================================================
Run pse4-rtl-001: the RTL comparison of the decide patch
========================================================

1 Question
==========

The sign-off run of ``pse4-decide.patch`` (run pse4-route-003) failed its
``rtl`` check: the next states of 1,719 of 11,173 registers, in the version
manager, the lanes and the dispatch queues, and 592 inputs of the SRAMs of
B8 differed from the RTL, while the equivalence checker proved the same
synthesized netlist equal to the RTL from reset. This run finds the cause.
Each layout below was built in a checkout of its own, with a build folder
that nothing else wrote, on 24 December 2026.

2 The sources that the check read
=================================

The first suspect was that another make run had rewritten the patched
sources under ``build/pse4/src`` while the check read them, since the
sign-off configuration read that folder whatever patch order had last
written it. To rule it in or out, commit ``1bece56`` (that of route-003)
was laid out again in a checkout of its own with ``make pse4-final`` at 8
threads, and ``signoff run signoff/pse4.toml --only rtl`` ran on that
layout with its own ``--out``. The 35 source files were checksummed before
and after the check, and were unchanged. The check failed as in route-003::

    FAIL  rtl          4 of 6 items passed, 652 s
            fail registers: 1719 of 11173 registers' next states differ from the RTL: ...
            fail macros: 592 of 1350 macro inputs differ from the RTL: u_bank_8.u_sram.u_low/addr_in[0], ...

So the check had read the patched sources, and a rewrite of the folder was
not the cause. The folder is made safe all the same (section 6).

3 Which part of the patch
=========================

The patch has two parts: the winner search that starts in the drain (cost
unit and dispatch), and the wait of a root fold's reads while the lanes
read B0 (version manager, and the B0 read request at the top). Each part,
and three forms of the second, were laid out alone on the 2.0 sources and
checked in the same way.

====================================================  =================================
Sources (2.0 with ...)                                ``rtl``
====================================================  =================================
the search part alone                                 PASS, 7 of 7 (727 s)
the root-fold wait alone                              FAIL, 1,724 registers, 812 SRAM
                                                      inputs (780 s)
the wait without its limit of 31 cycles               FAIL, 1,719 registers (521 s)
the wait on the lanes' B0 reads of this cycle, with   FAIL, 1,463 registers, 444 SRAM
no register between                                   inputs (610 s)
the wait tied off (``root_wait = 0``), its registers  PASS, 7 of 7 (742 s)
and port kept
====================================================  =================================

The check fails as soon as the root fold's reads depend on anything that
the lanes do, in every form. The structure of that logic is the same in
the RTL and in the netlist: the registers that the wait feeds are the same
in both (pending rows, candidate row and valid, the copy in flight and the
SRAM inputs).

4 Cause
=======

Synthesis reports every read by an index that can pass the end of its
array. The patched sources had nine such reads; those of 2.0 had nine as
well, one of them in the winner search that the patch replaced::

    pse_dispatch.sv   bank_open[split_bank[..]], split_valid[rec_level - 1] (twice),
                      split_bank[open_level - 1]
    pse_version.sv    valid_at[own_bank[l]], retag_losers[parent[b]],
                      parent[oldest_index] (parent is [1:8], so index 0 passes too)
    pse_cost.sv       bank_tag[compare_bank*4 +: 4], bank_split[best_bank]

At such a read the RTL gives x, and synthesis may give any value; its
finding says so in these words: "simulation gives x there, the netlist any
value, another synthesis another one". The states that take an index past
the end are never reached from reset, so the benches, the gate-level runs
and the equivalence checker, which all start from reset, do not see them.
The ``rtl`` check compares every register's next state from any pair of
matching states, and reaches those states. Where an x of the RTL met a
value that synthesis chose, the two sides differed there. The version
manager's ``target <= parent[oldest_index]`` and the loser release by
``retag_losers[parent[b]]`` feed the valid maps, pending rows and lane
views, and through them the bank ports and the lanes, which is where the
failing registers lie. The root-fold wait changed the logic around these
reads, and with it the values that synthesis chose, so 2.0 passed and the
patch did not.

That the choice at these reads is the cause was shown by removing it:
``pse4/pse4-ranges.patch`` makes each of the nine reads take a copy of its
array padded with zeros to 2^n entries, so no index passes the end. Zero is
what the Verilator build of the bench already gave past the end, so the
bench's figures do not move, and the states reached from reset read the
same values as before. Synthesis then reports no such read, and the check
passed on the decide and ranges patches together (``make pse4-final``, then
``signoff run signoff/pse4.toml --only rtl`` of commit ``8b55950``)::

    PASS  rtl          7 of 7 items passed, 736 s
            note: not a full proof: 482 of 35116 compare points rest on 20000 random cycles (...)

The sign-off help states that an x of the RTL matches either value. Why
the x of these reads did not was not traced further: the fix lies in the
RTL, which now holds no x there, and no case shows the sign-off command at
fault, so no item of the command is left open for it.

5 Other findings
================

* The equivalence checker's proof (mode ``replace``, registers free, with
  the reference's x as don't care) and the ``rtl`` check answer different
  questions: the first holds from reset, the second from any matching
  state. Only the second sees a read past the end of an array.
* The global routing of the repaired netlist in route-003 had ended with
  two edges one track over capacity, and the flow had gone on to detailed
  routing. The layout now stops before detailed routing in that case
  (``pse4/drt_gate.tcl``, run pse4-route-004).

6 Changes
=========

* ``pse4/pse4-ranges.patch``, after ``pse4-decide.patch`` in release 2.1's
  patch order.
* Each release of ``pse4`` has its own patch order, build folder, design
  description and sign-off configuration (``PSE4_RELEASE`` = 2.1 or 2.0;
  ``pse4/design-2.0.json``, ``signoff/pse4-2.0.toml``), none of which can
  be given alone. The patched copy is read-only and lists the checksum of
  every file and its patches (``SOURCES.sha256``); synthesis, the bench and
  the sign-off run check it first, the sign-off run again at its end, and
  ``make pse4-sources-fault`` shows the check fail on a changed file and on
  other patches.
