Run 23: clock skew, attempt 3 (leaf balance in the flow, early gates read at global route)
=========================================================================================

``make signoff`` of 7b34d49 from a fresh clone with an empty build, on 12 threads, from
02:39 to 05:40 on 2026-12-23, with CI (``.ci/run``, passed in 8 min 30 s) beside it during
synthesis and placement. 7b34d49 puts run 21's leaf balance (``flow/cts_balance.tcl``)
into the tree stage and runs its third pass again after global route
(``flow/grt_post.tcl``), with the procedures in ``flow/balance_procs.tcl``. The flow was
then taken back to the release (5738b99), because the routed ``clk_core`` skew got worse.

Cause attacked
--------------

Run 21 left the early side of the skew to gated branches that the tree stage's placement
estimate puts 10 to 15 ps later, against the ungated registers, than global route does
(the staging entries of slices 2 and 3). The tree stage could not see them as early, so
this attempt read them again with the global route's parasitics: a ``clk_core`` clock gate
whose registers come more than 12 ps before the mean gets one BUFx2 ahead of its clock
pin, earliest first, while one buffer's step (measured on the first) is less than twice
the gate's earliness. The repair, legalization and incremental route that follow in
``grt_post.tcl`` place and route the pads.

An odb edit inside the incremental global route, estimated with ``-global_routing``
alone, stopped the following ``repair_design`` with EST-0104 (inconsistent parasitics
state); a placement estimate between the two let it run (one-gate trial on run 22's
global-route database). ``::balance_estimate`` does that.

The tool's own lines
--------------------

Tree stage (as run 21)::

   cts_balance: 7 tree buffers to BUFx16f_ASAP7_75t_L, clk_core mean 492.4 ps
   cts_balance: removed delaybuf_12_clk_core, left without loads
   cts_balance: 3 leaves moved, clk_core mean 491.1 ps
   balance cts: one BUFx2_ASAP7_75t_L adds 22.1 ps
   balance cts: 4 gates padded, clk_core mean 491.3 ps

Global route::

   balance grt: clk_core mean 477.4 ps, 15 gates more than 12.0 ps early
   balance grt: one BUFx2_ASAP7_75t_L adds 24.5 ps
   balance grt: g_slice\[2\].u_slice.g_vc\[1\].g_entry\[0\].u_gate.u_icg, registers 21.5 ps early, one BUFx2_ASAP7_75t_L
   ...
   balance grt: 15 gates padded, clk_core mean 478.7 ps

The 15 gates: twelve staging entries of slices 0 to 3 (nine of them in slices 2 and 3)
and the csr counters 0, 4 and 23.

Results
-------

The arrivals are the mean of early and late rise at SS (``scripts/report_clock_groups.tcl``
at global route, ``make check-clock`` on the routed database with its SPEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (release flow)
     - Run 23 (7b34d49)
   * - ``clk_core`` skew, tree stage, placement parasitics
     - 57.1 ps (run 21's reading of the same flow)
     - 41.3 ps (443.4 to 484.7)
   * - ``clk_core`` skew, global route
     - 53.7 ps (run 21)
     - **33.1 ps** (431.4 to 464.5)
   * - ``clk_core`` skew, routed, SS / FF
     - 51.0 / 37.2 ps
     - **66.1** / 48.7 ps (385.8 to 451.8 at SS)
   * - Means of ``clk_core`` and ``clk_axi`` at SS (limit 30 ps apart)
     - 15.1 ps apart
     - 412.0 and 429.0 ps, 17.0 ps apart
   * - Setup WNS / TNS at SS, global route
     - -12.97 / -140.79 ps
     - -9.55 / -33.95 ps
   * - Global route overflow; hold after global route
     - none; +15.01 ps
     - none; +15.01 ps
   * - Detailed route
     - 0 violations, 574,108 um, 1 h 7 min
     - 0 violations, 573,575 um, 1 h 21 min
   * - Closing round at 969.7 ps
     - 226 swaps from -31.4 ps on 41 endpoints
     - 194 swaps (193 to SLVT, 1 slowed) from -26.2 ps on 24 endpoints, to +10.3 ps
   * - ECO rounds at 941.2 ps
     - 663 + 40 swaps, 703 of 87,749 (0.80%)
     - 627 + 12 swaps, 639 of 87,828 (0.73%), +10.2 ps
   * - Worst hold (FF), both revisions
     - +6.9 ps
     - +1.1 ps
   * - SLVT share, base and ECO
     - 8.8% and 9.6%
     - 8.7% and 9.5%
   * - Sign-off
     - SIGNOFF PASS, both revisions
     - SIGNOFF PASS, both revisions (27 and 28 passed); every own step passed

The timing of 7b34d49 is a little better than the release's and it signs off, but the
skew goal of this attempt got worse once routed, and the hold margin at FF shrank from
6.9 to 1.1 ps, so the flow stays as released.

Why the routed skew got worse
-----------------------------

Read by clock gate from the two reports (``groups_grt`` and the routed groups; every
deviation against the ``clk_core`` mean of its own reading):

* The routed wires make the whole tree about 37 ps faster than the global route's
  estimate (means 449.0 and 412.0 ps), and the ungated registers more so than the gated
  ones: ungated +0.5 ps at global route and -5.5 ps routed; the 119 gates not padded
  at global route -1.4 and +2.1 ps.
* The 15 gates padded at global route sat +4.7 ps late on average at global route and
  +14.4 ps routed; the pad's own net adds wire that global route undercounts. The staging
  gate of slice 0, input VC 1, entry 2 went from +6.9 to +36.7 ps, and its registers are
  now the latest (451.8 ps); the padded gates of slice 3, input VCs 0 and 7, entry 0 come
  +22 ps.
* The earliest registers are ungated leaves at the west end below ``clkbuf_5_0_0`` (385.8
  to 397.5 ps, against the mean of 412.0).

So neither the tree stage's placement estimate nor the global route's estimate predicts
the routed balance of gated against ungated branches to within the 10 to 15 ps that the
pads correct: the tree stage puts gated branches later than global route does (run 21),
and global route puts them earlier than the routed wires do. A fix judged before
detailed routing moves the registers by the error of its estimate. What is left is a
balance judged on routed parasitics, which needs a clock ECO on the routed database with
an incremental detailed route; it was not tried.

Not done
--------

Run 23's runs/signoff.csv, which ``--record`` wrote in its clone, was not taken: it
records 7b34d49, which is not the release flow. ``signoff run --release`` was not run on
this run's databases. The DRC deck checked its default 72 windows only.

In the closing round's log, the report line after the hold pass read "setup WNS
-1549.5 ps, TNS -128162.6 ps, 0 failing endpoints", while the round's figures before and
after the swaps, the next round's starting figures (-18.2 ps at 941.2 ps) and the
sign-off command's slack check on the written database (36 of 36 passed, +10.3 ps) agree
with each other. The line came from ``eco_report`` in ``eco/vt_round.tcl``, which took
WNS and TNS from the timer's own worst and total slack. The round, run again on this
run's base with a report line added, printed -1549.5 ps from the timer's worst slack in
the same state in which ``report_checks`` gave the worst path +10.31 ps. acbd103 takes
both figures from the paths that the passes read; the round rerun with it on this run's
base printed "after the hold swaps setup WNS 10.3 ps, TNS 0.0 ps, 0 failing endpoints"
and wrote a netlist and DEF byte for byte equal to this run's ``closed``. The swaps never
read the timer's worst slack, so no database of an earlier run is affected.
