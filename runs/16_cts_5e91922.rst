Clock tree of 5e91922, the frozen RTL
=====================================

This run is ``make cts`` of run 15's placement on 12 threads, with the flow of
a8d0d97: the tree buffers inside the east fence joined to it (8f47603), an
SRAM clock buffer each, the chains restitched after the tree (0bc41b6),
setup repair with a 30 ps margin bounded to 150 moves (2b7e832, 8c9faa6), hold
repair with a 15 ps margin, and slew and capacitance repair with a 15% margin
(9efd2f2). The stage took 30 min 40 s.

Tree and balance::

   [INFO FLW-0942] 344 free cells joined east_fence
   cts_gates: 86 buffers at 136 gates, worst gated group now -20.9 ps off its clock's ungated mean
   cts_post: 12 balance buffers, mean arrival at slow: clk_core 463.3 ps, clk_axi 442.4 ps

Restitch of the scan chains on the final arrivals::

   [INFO FLW-0989] Scan hops short of hold by the estimate: 7532 -> 2868; scan wire 24668 -> 31124 um.
   [INFO FLW-0991] Connected 9796 scan inputs anew and removed 0 scan buffers left without loads.

Setup repair, from -45.4 ps with propagated clocks (431 endpoints inside the
30 ps margin) to the margin::

   final |  0 |  107 |  44 |  0 |  7 |  +0.0% |  30.003 | ... |  0.0 |  0 | u_buffer.slot_raw[355]$_SDFFE_PP0P_/D
   [INFO RSZ-0051] Resized 107 instances: 16 up, 0 up match, 0 down, 91 VT

Hold repair, from -77.1 ps on 4,384 endpoints (the worst on link input
registers)::

   [INFO RSZ-0032] Inserted 4748 hold buffers.
   tns max 0.00
   worst slack max 30.01
   worst slack min 12.66

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (40e0e3b, no restitch, no setup repair)
     - Run 16 (5e91922)
   * - Setup WNS, TNS at SS after the tree
     - -210.2 ps, -55,592 ps
     - +30.0 ps, 0 ps
   * - Worst hold
     - +11.3 ps
     - +12.7 ps
   * - Hold cells
     - 8,958
     - 4,748
   * - Mean arrival ``clk_core`` / ``clk_axi``, slow
     - 474.6 / 468.5 ps
     - 463.4 / 446.5 ps
   * - Mean arrival ``clk_core`` / ``clk_axi``, fast
     - 289.6 / 270.5 ps
     - 283.1 / 257.6 ps
   * - Cells without taps, area
     - 91,766, 12,418 um²
     - 87,469, 12,129 um²

Setup after the tree is met with the plan's margin at placement parasitics,
the restitch halves the hold cells, and the two trees' means lie within
17 ps (slow) and 26 ps (fast) of each other. Hold stopped 2.3 ps short of
its 15 ps margin. The skew, the clock-pin slew, the SLVT share and the scan
shift were not measured on this database, and global and detailed routing
were not run before the session's end.
