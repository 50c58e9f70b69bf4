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

``signoff run signoff/torus_ingress.toml`` started at 13:36:51.

Timing from the command's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, worst path per group), read while the timing audits were still
running:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS
     - TT
     - FF
   * - func setup
     - **-311.9 ps** (``clk_core``)
     - +52.0 ps
     - +176.8 ps
   * - func hold
     - +11.0 ps
     - +3.8 ps
     - **-5.3 ps** and -1.2 ps (two endpoints)
   * - shift setup
     - +4,290.9 ps
     - +4,507.5 ps
     - +4,620.3 ps
   * - shift hold
     - +11.0 ps
     - +3.8 ps
     - **-5.3 ps** (the same two endpoints)

The two hold misses at FF are data paths, not scan paths:
``u_rx.d_data[71]`` to ``u_staging.g_vc[1].g_entry[0].shift_data[79]``
(-5.3 ps) and ``u_buffer.slot_head[106]`` to
``u_staging.g_vc[5].g_entry[0].data[72]`` (-1.2 ps). The flow repaired hold
to +9.1 ps with global-route parasitics.

DRC: the kit's deck, run by the command in windows, wrote 34,751 markers to
``drc/violations.txt``: V5.M6.AUX.2 11,112, V4.M5.AUX.2 7,125, V6.M7.AUX.2
3,792, V2.M3.AUX.2 3,180, M1.S.2 2,723, M4.S.5 2,471, LIG.S.4-5 2,377,
M5.S.5 868, V1.S.4 513, LIG.LISD.S.7 252, M1.S.6 182, V0.S.1 77,
GATE.ACTIVE.S.4 44, M4.S.3 18, M4.S.4 14, M1.S.4-5 3. The trial of run 08,
judged by an earlier version of the command, had none. Read so far:

* The kit's own cells raise the front-end rules alone. A scratch GDS with
  one each of ten cells of the netlist, set 5 um apart, run through the same
  deck, gave GATE.ACTIVE.S.4 in ``AO211x2_ASAP7_75t_R``, LIG.S.4-5 and
  M1.S.2 in ``SDFHx1_ASAP7_75t_L``, V0.S.1 in ``ICGx1_ASAP7_75t_R``, and
  LIG.LISD.S.7 and V0.S.1 in ``TIEHIx1_ASAP7_75t_L``. ``SDFHx1`` is the
  only scan flop of the kit.
* Sampled V2.M3, V4.M5 and V6.M7 AUX.2 markers lie on the supply grid's via
  stacks into the 0.12 um M5 straps and between the 0.288 um M6 and
  0.544 um M7 straps: the rule asks a via to be exactly as wide as the metal
  across it, which no via into a strap wider than a cut is.
* Sampled V5.M6.AUX.2 markers lie on signal vias whose cut is as wide as the
  horizontal M6 wire across it; the deck's line for V5.M6 tests the vertical
  edges, as it does for the vertical layers M5 and M7.
* The metal spacing markers (M4.S.5, M5.S.5, M1.S.2, V1.S.4) were not read
  further.

Clock slew at the SRAM leaves
-----------------------------

A scratch session on this run's global-route database read the clock-pin
slew at TT with global-route parasitics: 20 of 8,933 register clock pins
were over the 60 ps limit, the worst 77.9 ps, and every one of them sat on a
leaf net that also carried an SRAM's two clock pins (25 fF each, 12 um from
the leaf buffer). At placement estimates the worst was 46.6 ps. The flow now
gives each SRAM a clock buffer of its own (see the run table); this run was
built before that change.
