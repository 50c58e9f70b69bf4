Run 30: layouts of the RTL of 035d789 and ``make signoff`` of b4b392b
====================================================================

The RTL of 035d789 (de3bc1e with the raw head's lookahead decoded as it lands in staging,
review row F7) was built to GDS in the working tree with ``make final`` on 12 threads,
from 08:02 to 09:42 on 2026-12-25, at the flow of b4b392b. ``make signoff`` of b4b392b then
ran in the same tree from 09:42:31. Its build step found the results up to date, since
every stage key (the content of the RTL, flow scripts and constraints) matched, and
passed in one second. Every later step ran. The run did not start from an empty build,
so it is not the release run of the open issue (``release_run`` in signoff/pending).

Revision 1.1's closing round crashed in OpenROAD (below). The round was mended in
2f332b1 and ``make wrap`` was run again by hand from 11:17 to 11:28, before the lane of
revision 1.1 started. The own checks of revision 1.1 in the checks lane had already
failed for want of its database, and were run again by hand on the new one.

Build to GDS
------------

Synthesis gave 85,899 cells (de3bc1e: 85,879). After the tree, setup read +28.9 ps and
hold +11.0 ps with 4,116 hold buffers. Global route had no overflow. Its repair found 151
slew violations and inserted 241 buffers in 139 nets, and left setup at -10.7 ps and hold
at +15.0 ps. Detailed routing took 1 h 5 min (peak 34.0 GB) and ended at 0 violations
with 542,882 um of wire.

Closing rounds
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Period (ps)
     - Before: WNS, TNS, failing
     - Swaps
     - After: WNS
     - Hold SS / FF
   * - ``make close``
     - 969.697
     - -7.3 ps, -40.2 ps, 11
     - 156 to SLVT (2 passes)
     - +10.4 ps
     - +29.3 / +4.3 ps
   * - ``make eco`` round 1
     - 941.176
     - -18.1 ps, -622.6 ps, 99
     - 798 to SLVT (10 passes)
     - +1.4 ps
     - +29.3 / +4.3 ps
   * - ``make eco`` round 2
     - 941.176
     - +1.4 ps, 0, 0
     - 16 to SLVT (4 passes)
     - +10.0 ps
     - +29.3 / +4.3 ps

Revision 1.1
------------

``make wrap-patch`` (09:56 to 10:49): the net finder found all 22 targets and 50 of 120
optional ones, and the plan has 243 mapped cells, 59 taps and inverters and 12 registers
(314 instances). One delay cell came off each of ``link_flit_data[13..15]``, and the 10
loads of the released raw decoder's direction bit moved to the merged one. The detailed
route went from 2,708 items to 0 in four iterations with no DRT-1231 stop, 548,559 um.

The first ``make wrap`` ran its first round to -5.6 ps on 2 endpoints and then stopped
in the hold pass on the patch's endpoints::

   eco round: 45 endpoints of the patch keep 15 ps of hold
   Signal 11 received

A copy of the round without its setup passes crashed at the same place. The pass had
swapped ``u_csr.cfg_wrap[0]`` (SDFHx1, L to R), the only cell of a new scan hop at +2.5 ps,
and then read a pin's slack through a path that the search had returned before the swap.
Reading the pin again by name crashed too. 2f332b1 collects each hold pass's cells first
and reads no path after a swap. The copy then slowed 5 cells and passed.

.. list-table::
   :header-rows: 1

   * - Point (own extraction of the patched database)
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
   * - routed, before the rounds
     - -109.0
     - -336.4
     - 4
     - +14.7 / +2.5
   * - round 1: 154 cells to SLVT in 10 passes, 5 slowed for hold
     - -5.6
     - -11.1
     - 2
     - +28.6 / +4.4
   * - round 2: 29 cells to SLVT in 3 passes, registers included, and one slew driver
     - +10.4
     - 0
     - 0
     - +28.6 / +4.4

Before the rounds the three ``flight_port`` bits read -109.0 ps (a ring read select with
55 loads, the port bits read, the refill check and the merge) and ``in_data[13]`` of slice
0 read -14.3 ps, on the path from the AXI write address through the next state of
``ENABLE`` into the capture check. Run 29's worst path, from ``link_flit_data`` through two
delay cells, no longer appears.

Sign-off
--------

The three commands ran with ``--record`` on 4 threads, side by side from 10:57, 11:27 and
11:57::

   signoff: command verdict SIGNOFF PASS torus_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: eco-command verdict SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: wrap-command verdict SIGNOFF FAIL torus_ingress_wrap (not signed off): 25 passed; failed: gatesim, equiv, rtl, frozen; not applicable: antenna, rebuilt, levels, faults, record
   signoff: failed steps: wrap wrap-scan-sim wrap-gate-sim wrap-gate-enables wrap-command

The three own checks of revision 1.1 that failed in the checks lane (no database at 11:06)
passed when run by hand on the database of the second ``make wrap``: ``make scan-sim``
(16 chains, 13,678 flops), ``make gate-sim`` and ``make check-gate-enables``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 969.7 ps
     - 1.0625 GHz revision, 941.2 ps
     - Revision 1.1, 941.2 ps
   * - Setup at SS (worst path)
     - +10.4 ps (``u_alloc.f_drop[3]`` to ``u_alloc.f_kept[4]``)
     - +10.0 ps (``u_alloc.f_port[12]`` to ``u_alloc.f_vc_ge2[6]``)
     - +10.4 ps
   * - Hold at SS, TT, FF
     - +29.3, +16.3, +4.3 ps
     - same
     - +28.6, +16.3, +4.4 ps
   * - SRAM-launched endpoints at SS (``make sram-paths`` with the command's SPEF)
     - 6,160, worst +97.9 ps
     - 6,160, worst +100.5 ps
     - 6,160, worst +96.3 ps
   * - ``electrical``
     - 13 of 13, worst slew 256 ps
     - 13 of 13
     - 13 of 13, worst slew 299 ps (``wrap_eco_copy_cell6/A``)
   * - Port register skew, ``clk_core`` at SS
     - 22.3 ps
     - 22.3 ps
     - 22.4 ps
   * - IR drop, VDD and VSS
     - 1.73% (12.1 mV), 1.22%
     - 1.77% (12.4 mV), 1.25%
     - 1.77% (12.4 mV), 1.25%
   * - Power at TT on the workload
     - 120.4 mW
     - 123.2 mW
     - 123.3 mW
   * - Wire, standard cell area
     - 542,883 um, 12,315 um2
     - same
     - 548,559 um, 12,345 um2
   * - Coverage, lines and branches
     - 793 of 793, 283 of 284
     - same RTL
     - 813 of 813, 289 of 290
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - same RTL
     - 27 of 30, 18 of 20
   * - Own checks
     - floorplan 35 of 35 (start utilization 47.6%), SLVT 8.1%, clock tree, scan, gate-level
       reset, clock gate enables, ``make xcheck``, views and their check
     - touched 814 of 88,750 (0.92%), 12 macros kept, SLVT 9.0%, views and their check
     - touched 499 (0.56%), no clock tree cell changed, 12 macros kept, SLVT 9.4%, views,
       their check and the comparison of abstract and pin order

The mutant survivors of all three are those of de3bc1e (numbers 14, 18, 21 or 22, 94 and
100, all in ``vc_allocator``). ``make check-clock`` on the base read ``clk_core`` skew
104.0 ps at SS (377.8 to 481.8 ps) and 61.6 ps at FF, against the goal of about 30 ps.
``scripts/report_clock_groups.tcl`` on the closed base with the command's SS extraction
put all 64 of the latest leaf nets (479 to 482 ps) under the clock gates of slice 0's
staging entries, at 14 levels where the rest of the tree has 10 to 13.

Revision 1.1's failures
-----------------------

``equiv`` found 533 registers whose next state differs from the patched synthesis and
``rtl`` 15 that differ from the patched RTL, all ``lookahead[0]`` of slice 0's staging
entries (the others downstream of them, or undecided). ``gatesim`` failed the register
run on every start, each time on a raw head in a dimension without wraparound::

   ERROR: cycle 2102 VC 0 head 18c header 0010, expected 2010 (port 1 coord 012 size-1 133 WRAP 010)

The patch moved the 10 loads of the released raw decoder's direction bit (``_040692_``) to
its merged bit, but synthesis did not route every entry's next state through that net. A
walk of 12 levels back through the gates of the routed netlist (an ad-hoc script, not
kept) from the D pin of ``g_vc[0].g_entry[0]``'s ``lookahead[0]`` reaches
the decoder's compares and not ``_040692_``, while those of ``g_vc[0].g_entry[2]`` and
``g_vc[4].g_entry[0]`` reach it. In the 1.0625 GHz revision's netlist the same walk
reaches it from ``out_data[13]`` and 9 of the 24 ``lookahead[0]`` registers, and not from
the other 15, as many as ``rtl`` lists. Those entries cannot take the merged bit. The net finder cannot catch this, since it
checks only that the moved net computes the released function. A patch that drives the
D pins of the 24 ``lookahead[0]`` registers with the merged bit where its entry is
rewritten, as it does for ``flight_port``, was not written in this session. The terms
it needs come from registers that the netlist keeps by name (``raw_valid``, ``raw_vc``,
``raw_index`` and ``pop_q`` of slice 0): an entry (v, k) is rewritten when ``raw_valid``
is set, ``raw_vc`` is v and ``raw_index`` is k, or k + 1 if VC v is popped in the same
cycle. A rewritten entry is never loaded by a bypass or a refill in that cycle, since it
holds the head, so its D pin can take the merged bit outright.

A trial of that patch after the run (two modules beside the others: a one-hot decode of
``raw_vc`` and ``raw_index``, and a select in front of each entry's D pin; 488
instances) was placed without routing (``WRAP_ROUTE=0``) and judged with ``signoff run
signoff/torus_ingress_wrap.toml --only equiv,rtl -D variant=wrap_trial``. ``equiv`` still
failed, now with 542 registers, every entry's ``lookahead[0]`` among them. So the merged
bit itself, or its inputs (the raw decoder's compares matched only where a raw head is
pending, and the two new copies of ``WRAP``), must be read next. The trial was not kept.

All 20 errors of the failing gate-level run (seed 1) differ from the expected header in
the direction bit alone, and in every one a minus hop was expected and a plus hop came
out, in lines of X, Y and Z alike. The mapped cells of the raw decoder's direction
module in build/wrap/plan.tcl, read gate by gate, give the RTL's rule (the first
differing dimension's compare where that dimension is a line and the head does not
eject, else the released bit). The net finder, run after the session's last commit of the run with probe targets
on revision 1.1's routed netlist, found the module's ``b`` net to compute exactly the
expected line term and ``raw_direction_new`` to compute the expected direction bit,
both where a raw head is pending. So the merged bit is right, and the fault lies
between it and the registers: 15 entries never read it, and the trial's select was
incomplete. ``equiv`` compares next states over every register state, reachable or
not, and the RTL gives a bypass or refill load of the same entry priority over the
rewrite, so the trial's select, which ignored them, differs in states where both
meet. The terms needed are all of one form, a VC match and an index of k, or k + 1
when the VC pops, from registers that the netlist keeps (``bypass_valid_q``,
``bypass_vc_q``, ``bypass_index_q``, the ``refill_*_q`` set, ``raw_valid``,
``raw_vc``, ``raw_index`` and ``pop_q``).

Second trial, the full select
-----------------------------

The patch of the commit that records this section drives each entry's D pin with the
merged bit where the raw head's rewrite is selected and neither a bypass nor a refill
loads the entry (modules ``wrap_slot_select`` and ``wrap_entry``). ``make wrap-plan``
gave 537 mapped cells, 85 taps and inverters and 12 registers (634 instances, 320 more
than run 30's). Placed without routing on run 30's 1.0625 GHz revision (``WRAP_ROUTE=0``,
variant ``wrap_trial``), it passed both proofs::

   PASS  equiv        6 of 6 items passed, 305 s
   PASS  rtl          6 of 6 items passed, 306 s

It was not routed, closed or judged by the other checks. With run 30's 189 swaps the
touched count would be about 823 of the 887 that 1% allows.

``frozen`` failed because the six new copies in slice 0 were not among the configuration's
expected new registers. ``signoff/torus_ingress_wrap.toml`` now lists them, with its
reason; ``signoff run --only frozen`` on the same database then passed (5 of 5, "frozen.except allows 12 changes").

What was not run
----------------

No ``make signoff`` from an empty build, and no ``signoff run --release``. DRC ran on the
command's 72 windows only. Revision 1.1 was not run again after the failures above.
