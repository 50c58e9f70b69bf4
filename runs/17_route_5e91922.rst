Routed block of 5e91922 and its closing round
=============================================

This run carries run 16's tree database of the frozen RTL through global and
detailed routing (``make grt``, ``make route``, ``make final`` on 12 threads,
flow of a8d0d97 with unchanged route settings), then closes the last setup
misses with a round of threshold-voltage swaps (``make close``, 13b941a and
later), and judges the closed block with the sign-off command. It ran on
2026-12-22 from 01:46.

Global route (21 min)
---------------------

No overflow, 22.8% of the resources (M2 39.5%, M3 35.2%, M6 20.4%). Repair
with global-route parasitics::

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 22 nets.
   [INFO RSZ-0046] Found 170 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 241 hold buffers.
   [INFO RSZ-0033] No hold violations found.      (second pass)
   tns max -140.79
   worst slack max -12.97
   worst slack min 15.01

Setup at -13.0 ps is 1.3% of the period, inside the 2% that detailed routing
was to start from.

Detailed route (2 h 57 min, peak 35 GB)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 (guides)
     - 5 (guides)
     - 6 (stubborn)
   * - Violations after it
     - 29,695
     - 3,965
     - 2,765
     - 64
     - 9
     - 9
     - 0

574,108 um of wire. Fill, the final report and the GDS took 10 minutes. The
routed block has 213,394 instances: 120,628 fill cells, 5,017 taps, 12 SRAMs,
13,173 flops, 136 clock gates, 2,052 clock buffers and 745 clock inverters,
10,195 repair and hold buffers, 130 other buffers, 5,054 inverters, 55,474
other logic cells and 778 tie cells (the flow's final report). Without fill and
taps that is 87,749 instances.

Sign-off of the flow's database
-------------------------------

``signoff run signoff/torus_ingress.toml --out build/signoff/base`` was
stopped after 20 minutes, once its slack check had shown the cause below, so
that the closing round and the runs after it had the cores. What it had judged
by then::

   PASS  lock, placement, size, grid, design, crossings, equiv, lvs, parasitics, corners, coverage, macros
   FAIL  structure    6 of 7 items passed
         fail constant_output: 8 constant outputs not listed under [[allow]] what = "constant_output": xbar_req_vc[11], xbar_req_vc[13], xbar_req_vc[16], xbar_req_vc[1], xbar_req_vc[2] and 3 more
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row torus_ingress:electrical:*: remove the row
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.031403 ns (at least 0), u_alloc.send_port[5]$_SDFF_PP0_/QN to u_alloc.f_reach_tail[3]$_SDFF_PP0_/D; 41 of 27442 endpoints miss, by 0.2407 ns in all

Slew and capacitance at SS now pass (run 12: 30 pins over 320 ps), and hold
passes at every corner in both modes. The eight constant outputs are bits 2:1
of the request slots' VC fields: a request keeps its input VC's message class
(interface specification, Header and routing), so synthesis ties the bits
where that class is 0. They are listed under ``[[allow]]`` from c830f6e. The
electrical pending row was removed.

The setup misses lie inside the control column, on the pick's loop (the
registered pick to the eligibility flags of the next cycle): 41 endpoints,
-31.4 ps at worst, where global route read -13.0 ps.

Closing round
-------------

``make close`` swaps every combinational cell on the worst path to each
endpoint within 10 ps of failing to SLVT, with the sign-off command's
extracted parasitics and the flow constraints at 969.697 ps, and repeats. No
wire moves (the LVT, RVT and SLVT cells share footprint and pins), so the
parasitics stay exact. Its own timing before the round equals the sign-off
command's (-31.4 ps, TNS -240.7 ps, 41 endpoints)::

   eco round: before setup WNS -31.4 ps, TNS -240.7 ps, 41 failing endpoints, hold SS 22.3 ps, FF 6.9 ps
   eco round: 1883 cells on 1885 clock nets kept
   eco round: setup pass 1, 106 endpoints under the margin, 214 cells to SLVT setup WNS -1.0 ps, TNS -2.0 ps, 2 failing endpoints, ...
   eco round: setup pass 2, 4 endpoints under the margin, 12 cells to SLVT setup WNS 11.8 ps, TNS 0.0 ps, 0 failing endpoints, ...
   eco round close: 226 cells swapped (226 to SLVT for setup, 0 slowed for hold)

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's routed database
     - Closed (variant ``closed``)
   * - Setup WNS, TNS at SS, 969.7 ps
     - -31.4 ps, -240.7 ps (41 endpoints)
     - +11.8 ps, 0
   * - Worst hold SS, FF (flow constraints, scan enable free)
     - +22.3 ps, +6.9 ps
     - +22.3 ps, +6.9 ps
   * - Cells swapped
     -
     - 226 (0.26% of 87,749)
   * - SLVT share (``make check-vt``)
     - 8.5%
     - 8.8%

The closed database timed at the ECO period of 941.2 ps reads setup
-16.8 ps, TNS -758.2 ps, 111 failing endpoints (the ECO's first round, below).

Sign-off of the closed block
----------------------------

A first ``signoff run signoff/torus_ingress.toml -D variant=closed`` (05:50)
read the pending file as it stood at its start, so it failed electrical and
slack only on rows that no longer had anything under them ("nothing fails
under the pending row"); the rows had been removed in the meantime. It was
stopped and started again at 06:14 (``--record``, 6 threads), and ended at
07:17 after 63 minutes::

   SIGNOFF FAIL torus_ingress (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=84396 die_area_um2=32596 core_area_um2=31557 cell_area_um2=12160 wire_length_um=5.7411e+05 power_mw=119.3 period_ns=0.9697 setup_slack_ns=0.011752 hold_slack_ns=0.006858 timed_endpoints=55648 exceptions=2 excepted_endpoints=0 throughput_gbps=262.36

Everything but gate simulation passed: setup +11.8 ps and hold +6.9 ps over
55,648 endpoints, electrical, clocks (clock-pin slew at TT included), IR drop
(VDD 1.73%, VSS 1.40%), power 119.3 mW at TT on the workload, DRC, LVS, RTL
and equivalence, mutants and coverage. Gate simulation passed all 12 runs on
the synthesized netlist and on the final netlist from two random starts and
from all ones, and failed every run on the final netlist from the random
start of seed 2, each with one error::

   fail final/test=config: fails from seed2: BENCH FAIL, after: ERROR: cycle 1 output model: release of (1,7) that the block does not own

The testbench is at fault. Its checks began at the first edge that samples
``rst_core_n`` low, and at the next edge the output model read the release
outputs as the random start had left them, while the interface specification
(Resets) only requires them low on the edge after that first sample. Only a
random start shows it, and only where that flop starts at 1. The testbench
now starts its checks one edge later (see below).

Clock tree of the routed block
------------------------------

``make check-clock`` on the closed database with the final report's
parasitics::

   clock: SS mean clk_core 413.9 clk_axi 429.1 ps, difference -15.1 ps (limit 30), skew clk_core 51.0 clk_axi 15.9 ps
   clock: FF mean clk_core 248.0 clk_axi 249.1 ps, difference -1.1 ps (limit 30), skew clk_core 37.2 clk_axi 7.2 ps

``clk_core`` skew fell from 100.3 ps (run 12) to 51.0 ps at SS with the tree
buffers kept inside the east fence, but stays over the goal of about 30 ps.
The registers arrive between 392.5 and 443.4 ps. A session with the sign-off
constraints and parasitics (late derate included) listed the extremes: the
earliest are the csr counters behind the gate of ``g_counter[31]`` and the
routing registers (418.6 ps), the latest the staging entries of slice 0
behind their entry gates (474.0 ps). The gated staging branches of the far
slice are therefore not balanced against the short gated branches of the csr.

Core reset pin
--------------

``scripts/report_reset_paths.tcl`` on the closed block with the sign-off
parasitics (review row R34)::

   reset paths: slow max, 1 endpoints, worst slack 241.0 ps at reset_pin$_DFF_P_/D
   reset paths: slow min, 1 endpoints, worst slack 42.0 ps at reset_pin$_DFF_P_/D
   reset paths: fast max, 1 endpoints, worst slack 320.1 ps at reset_pin$_DFF_P_/D
   reset paths: fast min, 1 endpoints, worst slack 27.9 ps at reset_pin$_DFF_P_/D

The pin lands on one register, and the registered reset tree reaches every
valid and state register from there.
