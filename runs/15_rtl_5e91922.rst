Placement of 5e91922, the frozen RTL
====================================

5e91922 computes the refill's read row and bank enables once in the column
and loads the slice registers straight from them, copies the broadcast gate,
the port number, the row limits and the registered pick's sideband per
output port, and makes the standalone release select two-level (run 14's
two causes). The ports behave identically in every cycle of the twelve
bench tests. This run is ``make place`` of 5e91922 on 10 threads.

Ideal clocks, placement parasitics, slow corner, 969.7 ps::

   g_slice[1].u_slice.pop_q[2]$_SDFF_PP0_/D  -0.0
   tns max -0
   violating endpoints: 1 setup, 128 hold

The same database timed at the ECO period of 941.176 ps (the written
constraints with both clock periods scaled, port delays left as written)::

   tns max -339
   worst slack max -28.5
   violating 34

   g_slice[1].u_slice.pop_q[2]$_SDFF_PP0_/D   887.5  916.0  -28.5 (VIOLATED)
   g_slice[0].u_slice.pop_q[2]$_SDFF_PP0_/D   887.7  914.0  -26.3 (VIOLATED)
   u_staging.front_raw[2]$_SDFFE_PP0P_/D      882.5  905.8  -23.3 (VIOLATED)
   g_slice[1].u_slice.send_q[2]$_SDFF_PP0_/D  887.7  907.4  -19.6 (VIOLATED)
   g_slice[0].u_slice.send_q[2]$_SDFF_PP0_/D  888.0  905.5  -17.5 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (40e0e3b)
     - Run 14 (b04fb10)
     - Run 15 (5e91922)
   * - Setup WNS at SS, 969.7 ps
     - -154.7 ps
     - -75.5 ps
     - -0.0 ps
   * - TNS, failing endpoints
     - -19,450 ps, 457
     - -4,977 ps, 240
     - -0 ps, 1
   * - Setup WNS, TNS, endpoints at 941.2 ps
     -
     -
     - -28.5 ps, -339 ps, 34
   * - Cells without taps, area
     - 79,987, 11,013 um²
     - 81,515, 11,222 um²
     - 79,782, 11,152 um²
   * - Overflowed tiles after global placement
     - 1.02%
     - 0.91%
     - 0.70%

The freeze goal of at least -48 ps at 969.7 ps is met. The aim of zero slack
at 941.2 ps is missed by 28.5 ps on 34 endpoints. The worst of them is now
the path that the plan budgets (review row R48): the pick, from the column's
flags, through its wire to the slices' copies of the pick (``pop_q``,
``send_q``) in slices 0 and 1, and the raw mark of a front. No path from the
register file, the refill or the broadcast gate is left among them.

The floorplan check passes on this netlist, with a starting utilization of
47.0% in the outline derived at 46.0% from 40e0e3b::

   pass: start utilization 47.0% (14841 of 31557 um2), target 46% +- 2

Timing-driven global placement took 11 min 57 s on 10 threads and synthesis
6 min 21 s.

.. image:: place_15.png
