Clean build and sign-off of 2ed8091
===================================

This run is ``make signoff`` on a fresh clone of 2ed8091 (RTL b4ffed9, the
outline of 370.44 x 70.2 um, HB delay cells in the hold repair,
resistance-aware global routing, the flow on 12 threads), in a folder of its
own with an empty ``build/``, on a machine that had no earlier build. The
script builds the block to GDS with ``make final``, runs ``signoff run``
whole, then the own checks. It started at 09:36.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Ended
     - Figures
   * - Synthesis, floorplan, placement
     - about 10:06
     - the same netlist and placement as run 10 (57,305 cells, 10,836 um2,
       effective utilization 43.5%); the inputs of these stages did not change
       from 5dff620
   * - Clock tree
     - 10:58
     - 11 delay buffers at early gates, worst gated group 88.5 ps late (the
       counter gates); 11 ``clk_axi`` balance buffers; hold repair 5,937 HB
       cells at 6,508 failing endpoints (the stage took 54 minutes in all);
       then setup -278.5 ps, TNS -1,275,166 ps, hold +12.5 ps; mean arrivals
       SS 428.6 / 414.6 ps, FF 257.7 / 240.9 ps (``clk_core`` / ``clk_axi``)
   * - Global route
     - 11:21
     - no overflow (27.9% of the resources, M2 36.3%, M6 50.5%, M7 15.8%,
       against M2 44.5% in run 10); slew repair 16 buffers on 9 nets; hold
       repair 173 cells at 173 endpoints; then setup -263.5 ps, TNS
       -1,270,215 ps, hold +9.1 ps with global-route parasitics
   * - Detailed route
     - 13:05
     - iteration 0 took 28 minutes and left 26,713 violations, iteration 1
       left 4,560; iteration 2 left 3,772, iteration 3 138, iteration 4 six, and the
       guides iteration none: 0 violations after 2 h 14 min (peak 28.7 GB)

Fill, the final report and the GDS ended at 13:36. The routed block has
74,797 instances besides 91,656 filler and decap cells: 12 SRAMs, 4,490
taps, 8,877 flops, 56 clock gates, 1,469 clock buffers and 533 clock
inverters, 16,832 repair and hold buffers, 4,111 inverters, 37,604 other
logic cells and 770 tie cells (the flow's final report).

Sign-off
--------

``signoff run signoff/torus_ingress.toml`` ran from 13:36:51 to 15:26:04
(the timing audits of both modes took 109 minutes side by side). Its
verdict line::

   SIGNOFF FAIL torus_ingress (not signed off): 13 passed; failed: gatesim, equiv, structure, crossings, power, ir, parasitics, sdc, constrained, exceptions; open: rtl, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: bench_in_flits_per_cycle=1 bench_out_flits_per_cycle=0.9978 bench_cycles=4810 synth_cells=57293 die_area_um2=26005 core_area_um2=25058 cell_area_um2=9711.9 wire_length_um=5.5318e+05 period_ns=0.9697 setup_slack_ns=-0.31192 hold_slack_ns=-0.005321 timed_endpoints=38320 exceptions=2 excepted_endpoints=0 throughput_gbps=263.42

The own checks after it: floorplan, vt-share, clock-tree and xcheck passed;
scan-sim and gate-sim failed to compile the netlist. ``make signoff`` exited
non-zero (``failed steps: command scan-sim gate-sim``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - Figures and cause, from the command's lines
   * - lock, design, bench, coverage, mutants, size, placement, macros, grid,
       routing, lvs, corners, drc, goals
     - pass
     - routing 0 violations, 0 opens, 0 shorts; drc: the deck ran on 61 of
       the die's 304 windows, and its 34,751 markers lie in 16 rules that
       stock blocks break too, which the command does not judge
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - error
     - ``final.v:327768: ERROR: Failed to detect width for identifier
       \scan_port_buffer_1``: the stitch script named each scan port
       buffer's output net after the buffer, so the netlist declares 32 names
       twice. The own scan-sim and gate-sim stopped on the same names.
   * - parasitics
     - fail
     - 32 of 70,926 loaded nets without parasitics, the same 32 nets
   * - slack
     - open
     - setup -311.9 ps at SS in func, ``u_staging.g_vc[2].g_entry[0].tag[11]``
       to ``u_alloc.credit[377]``, 7,176 of 18,770 endpoints; hold -5.3 ps at
       FF in both modes, ``u_rx.d_data[71]/QN`` to
       ``u_staging.g_vc[1].g_entry[0].shift_data[79]/SI``, 2 endpoints (the
       other is -1.2 ps)
   * - clocks
     - open
     - clock-pin slew at TT 83.2 ps against 60 ps, 36 of 8,877 register
       pins over (39 pins with the SRAM clock pins); port skew and the tree
       items passed
   * - electrical
     - open
     - slew at SS: 30 pins over 320 ps, worst ``place22743/A`` 334.8 ps
   * - sdc, constrained, exceptions
     - fail
     - only their stale pending rows (``nothing fails under the pending
       row``), removed at faff9ca before this run's verdict
   * - record
     - open
     - no ``runs/signoff.csv``

ECO on the routed database
--------------------------

``make eco`` (6d671b9) reads this run's ``6_final.odb``, renames the 32 nets
that share an instance's name to ``NAME_y`` (``flow/eco_names.tcl``; no
shape changes) and writes the variant ``eco``; the stitch script names the
nets so from 6d671b9 on. ``signoff run ... -D variant=eco --only
rtl,structure,crossings,equiv,power,ir,gatesim,parasitics,slack,electrical,drc,routing,lvs
--out build/signoff/eco`` then gave (15:56)::

   SIGNOFF FAIL torus_ingress (not signed off): 9 passed; failed: rtl, drc; open: slack, electrical; not run: lock, design, bench, coverage, mutants, size, frozen, placement, macros, grid, antenna, corners, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   figures: wire_length_um=5.5318e+05 power_mw=114.88 period_ns=0.9697 setup_slack_ns=-0.31192 hold_slack_ns=-0.005321

structure, crossings, equiv, parasitics, lvs, gatesim (24 of 24), power
(114.9 mW at TT on the workload) and ir (VDD 2.15%, 15.1 mV; VSS 2.05%,
14.3 mV; limit 3%) passed; rtl and drc failed only on the pending rows that
said they would fail (``nothing fails under the pending row``), and those
rows are removed. On the same netlist ``make scan-sim`` passed (16 chains,
8,877 flops, 291 s) and ``make gate-sim`` passed (20 outputs known in 179
core cycles after reset). What stays open after the ECO: setup at SS, hold
at FF, clock slew at TT, slew at SS, and the record.

Clock slew at the SRAM leaves
-----------------------------

A scratch session on this run's global-route database read the clock-pin
slew at TT with global-route parasitics: 20 of 8,933 clock pins were over
the 60 ps limit, the worst 77.9 ps, and every one of them sat on a leaf net
that also carried an SRAM's two clock pins (25 fF each, 12 um from the leaf
buffer). At placement estimates the worst was 46.6 ps. After extraction the
command counted 39 pins over (its ``sta.tsv`` at TT): 36 on the SRAM leaves
(three of them SRAM ``rclk`` pins), and three on two gated staging leaves,
``clknet_leaf_12`` of ``u_staging.g_vc[0].g_entry[1].gated_clk`` (83.2 ps,
the worst) and ``clknet_leaf_15`` of ``u_staging.g_vc[1].g_entry[1]``
(60.7 ps). The flow gives each SRAM a clock buffer of its own from 98423ca:
on this run's tree database, with global-route parasitics, none was then
over 60 ps (worst 54.2 ps, SRAM pins 37 to 39 ps), and a scratch clock tree
stage with it on this run's placement read setup -257.2 ps and hold
+12.5 ps after the tree (5,934 hold cells), against -278.5 ps and +12.5 ps
here. Carried on through global route, that scratch build read setup
-257.8 ps (TNS -1,248,740 ps) and no overflow, but hold -13.5 ps at FF with
global-route parasitics after its hold repair (142 cells): the misses lie on
``u_csr`` registers behind the late counter gates (``cfg_coord[10]/SI``
-13.5 ps, ``g_counter[23].value[0]/D`` -11.5 ps, ``g_counter[10]`` -0.8 ps),
where run 12 read +9.1 ps. The repair itself ended at +15.0 ps; the
misses came with the legalization and the incremental global route after
it (``flow/grt_post.tcl``), which reroutes nets and so moves arrivals. Which
nets moved these arrivals was not read further. A second hold pass after
the incremental route (repair, legalization, incremental route again), run
as the same scratch global-route stage, found 43 endpoints, added 41 cells
and left hold at +13.8 ps and setup at -257.8 ps; it is in
``flow/grt_post.tcl`` from the commit after this record's last update. The two staging
leaves are not addressed yet.
