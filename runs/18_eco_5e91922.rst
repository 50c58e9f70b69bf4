ECO revision at 1.0625 GHz from run 17's closed block
======================================================

``make eco`` (2e36178) runs two rounds of ``eco/vt_round.tcl`` on the closed
base of run 17 at a core period of 941.176 ps, with the base's parasitics as
the sign-off command extracts them. Every round swaps threshold voltages only:
a cell and its LVT, RVT and SLVT twins share footprint and pin shapes, so no
wire moves, the parasitics stay exact, and nothing is routed again. Clock tree
cells (1,883 cells on 1,885 clock nets) are held. Each round took about
12 minutes on 3 threads, most of it reading the database and the parasitics,
and the GDS 30 seconds.

Rounds
------

WNS and TNS are setup at SS in the flow constraints (function mode with the
scan enable free), hold is the worst of either mode's paths at each corner.
Touched instances count against the closed base's 87,749 instances without
fill and taps (``make eco-touched``), and the SLVT share is ``make eco-vt``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 11 10 10 9 9 9

   * - Round
     - What changed and why
     - WNS (ps)
     - TNS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Touched
     - Total
     - SLVT
   * - Start
     - The closed base timed at 941.176 ps
     - -16.8
     - -758.2
     - +22.3
     - +6.9
     -
     - 0
     - 8.8%
   * - 1
     - Every combinational cell on the worst path to each endpoint within
       10 ps of failing, to SLVT, in five passes. It stalled at 5 endpoints
       whose paths had no combinational cell left outside SLVT, the worst
       from ``u_alloc.f_drop[3]`` through 16 SLVT cells to
       ``u_alloc.f_reach_tail[3]``, with its capture clock 35.7 ps early.
     - -9.4
     - -14.1
     - +22.3
     - +6.9
     - 663
     - 663 (0.76%)
     - 9.6%
   * - 2
     - The same with the launching registers swapped too (``SDFHx1`` LVT
       to SLVT), in nine passes.
     - +10.0
     - 0
     - +22.3
     - +6.9
     - 40
     - 703 (0.80%)
     - 9.6%

The hold pass found nothing to slow in either round, since no swap reached a
hold path. ``make eco-touched``::

   eco touched: vt_swapped    703, for example _082890_ _082891_ _082915_
   ECO TOUCHED PASS: 703 instances touched against 87749 in the base, 0.80% (limit 4.0%)
   ECO MACROS PASS: 12 macros keep their master, origin and orientation
   VT SHARE PASS: SLVT share 9.6% (8346 of 86959 cells), base aim 28%, limit 32%

The first try of round 2 (8d99ce1) found no register to swap, because the
script looked instances up by a name that lost its escaped brackets, and so
skipped every register. The fix (2e36178) looks them up through the timer;
the closing round of the base gives the same 226 swaps with it (``make
eco-touched`` between the two databases: 0 instances differ), and round 1 the
same 663.

What was not done
-----------------

No cell was resized or added, so no incremental detailed route was needed.
The ECO's own timing comes from the flow constraints with the scan enable
free, which the sign-off command's two modes split.

Sign-off
--------

The first ``signoff run signoff/torus_ingress_eco.toml`` (from 06:18) passed
frozen (5 of 5: logic, pins, pin order, outline and clock tree kept, the 40
register swaps included), slack (36 of 36), electrical, equiv, lvs, routing
and the rest it reached, and failed power::

   FAIL  power        3 of 4 items passed, 1881 s
         fail period/clk_core: the workload test=workload runs clk_core at 0.97 ns, and the mode func signs it off at 0.94118 ns; pass the bench that period in power.workload

The ECO configuration now runs the workload with ``+period_ns=0.941176``
(b7d1da0), and the run was started again at 07:01.
