Clock tree and routing trial on a3e64f0
=======================================

This run took the placement of run 07 (RTL a3e64f0) through the first clock tree
stage and on to detailed routing, to find what the later stages and the sign-off
command make of the block. It ran on 8 threads.

Clock tree
----------

The tree was built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` with the M5 wire
model, the SRAM clock pins on leaves of the ungated ``clk_core`` tree, and a
chain ahead of the ``clk_axi`` root. The chain's first sizing overshot (14
buffers took ``clk_axi`` from 151.4 to 485.3 ps against 446.0 ps for
``clk_core``), so the flow now grows it one buffer at a time while it reads the
arrival at the root's input::

   cts_post: mean arrival at slow: clk_core 446.0 ps, clk_axi 151.4 ps
   cts_post: 12 balance buffers, mean arrival at slow: clk_core 446.0 ps, clk_axi 437.0 ps

Setup with propagated clocks came out at -452.7 ps, against -258.7 ps at
placement with ideal clocks. The worst 45 endpoints were clock-gate enables::

   u_staging.g_vc[5].g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1091.2 1543.9 -452.7 (VIOLATED)
   violating: 45 clock gate enables, 7560 other endpoints

The tree builder hangs each gate high in the tree. The staging gates' clock
pins arrived at 217.6 ps and their registers at about 410 ps, while the flops
that launch the pick arrive at 486 ps, and the gate's setup is 88 ps. The
gate enables, which depended on the pick, lost about 360 ps against a
register input. The counter gates failed the same way from the AXI request
decode (-168.2 ps). Both were taken out of the enables in 2c34826.

Setup repair after the tree ran at about 30 s a move, with 7,777 failing
endpoints, and was stopped after 130 moves at -291.5 ps. The flow now repairs
only hold after the tree.

Routing
-------

For the trial, the database before repair was legalized and routed without
repair (``SKIP_INCREMENTAL_REPAIR=1``), so its hold misses stay. Global
routing found no overflow::

   Total          3130549        770542           24.61%             0 /  0 /  0

Detailed routing converged to no violation and no antenna violation in 2 h 15 min
on 8 threads (peak 24 GB), while other runs shared the machine::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 448513 um.
   Total number of vias = 679404.
   [INFO ANT-0002] Found 0 net violations.

How it was run
--------------

The tree came from the first version of the tree hook, which had no gate
delays (``flow/cts_gates.tcl`` came later) and was not committed in that form.
Its database before repair (``4_1_pre_repair.odb``) was copied into the
variant ``trial``, legalized with ``detailed_placement``, and routed by the
flow's own stages with the settings of ``flow/backend.mk``::

   make -C $FLOW_HOME DESIGN_CONFIG=flow/backend.mk FLOW_VARIANT=trial ... SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt
   make -C $FLOW_HOME DESIGN_CONFIG=flow/backend.mk FLOW_VARIANT=trial ... do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   make -C $FLOW_HOME DESIGN_CONFIG=flow/backend.mk FLOW_VARIANT=trial ... do-finish do-gds

The sign-off run used a copy of ``signoff/torus_ingress.toml`` with
``variant = "trial"`` and the feed points of the first outline, so its bench,
coverage and mutants judged the RTL of that time (2c34826 and later) while the
layout checks judged a3e64f0.

Sign-off
--------

The whole sign-off run on the trial (``signoff run`` with ``variant =
"trial"``) gave these verdicts:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - Figures and cause
   * - placement, grid, macros
     - pass
     - every supply pin on the grid, taps within reach
   * - routing, drc, lvs
     - pass
     - no router marker, open or short; the kit's DRC deck finds nothing;
       ASAP7 has no LVS deck, so metal and vias were traced to the pins
   * - ir
     - pass
     - 2.18% on VDD and 1.50% on VSS (limit 3%), fed at the 93 and 96 points
       of the assumed 21.6 um M8 pitch
   * - power
     - pass
     - activity from the workload run without cell delays
   * - design, bench, coverage, mutants, gatesim, equiv, crossings, size
     - pass
     - bench and mutants judged the RTL of the sign-off time
   * - structure
     - fail
     - ``axi_wdata[31:12]`` unread; allowed at eae144e with its reason
   * - electrical
     - fail
     - 13 pins over the 320 ps slew limit at SS (no repair at global route in
       the trial), and 32 scan ports without a buffer (buffered at eae144e)
   * - slack
     - fail
     - setup -508.3 ps at SS on a staging clock-gate enable (7,614 of 18,694
       endpoints), -77.1 ps at TT; hold -99.5 ps at SS and -82.2 ps at FF on
       scan inputs (2,395 to 4,157 endpoints), in both modes
   * - rtl
     - fail
     - the trial netlist is a3e64f0 and the RTL had moved on to 2c34826
   * - sdc, exceptions, clocks, constrained
     - error
     - the timing audit at SS had not ended after 60 minutes (patience 3),
       while detailed routing of run 09 shared the machine; ``patience`` is
       now 6
   * - record
     - error
     - no ``runs/signoff.csv`` yet
   * - goals
     - pass
     - 1.000 and 0.998 flit per cycle, 263.4 Gb/s

The run ended in ``SIGNOFF FAIL`` (20 passed; failed rtl, structure, slack,
clocks, electrical, sdc, constrained, exceptions, record). Its figures::

   power_mw=110.25 wire_length_um=4.4851e+05 setup_slack_ns=-0.50828 hold_slack_ns=-0.099507 throughput_gbps=263.42
