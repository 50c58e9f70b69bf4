Clean build and sign-off of 5dff620
===================================

This run is ``make signoff`` on a fresh clone of 5dff620 (RTL b4ffed9, the
widened outline of 370.44 x 70.2 um, scan port buffers, the flow on 12
threads), in a folder of its own with an empty ``build/``. The script builds
the block to GDS with ``make final``, runs ``signoff run`` whole, then the own
checks. It started at 05:02.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Ended
     - Figures
   * - Synthesis
     - 05:08
     - 57,305 cells, 10,836 um2
   * - Floorplan
     - 05:11
     - 8,877 flops replaced by ``SDFHx1``, 32 scan port buffers, effective
       utilization 43.5%; the east fence holds 6,574 cells (41% of its area)
   * - Placement
     - 05:26
     - setup WNS -196.9 ps, TNS -854,232 ps, 6,971 failing endpoints, 6 hold
       (``make report-place``, ideal clocks); the worst is
       ``u_staging.g_vc[5].g_entry[0].data[30]``
   * - Clock tree
     - 06:38
     - 11 delay buffers at early gates, worst gated group 88.5 ps late (the
       counter gates); 11 ``clk_axi`` balance buffers, mean arrivals 428.2 /
       410.1 ps at SS; hold repair 11,722 buffers in 52 minutes; then setup
       -278.5 ps, TNS -1,272,550 ps, hold +12.9 ps; mean arrivals SS
       428.5 / 414.1 ps, FF 257.7 / 240.6 ps
   * - Global route
     - 07:52
     - no overflow (29.2% of the resources, M2 44.5%, M7 2.1%); slew repair
       17 buffers on 9 nets; 5,111 endpoints failing hold with global-route
       parasitics, repair stopped short (``RSZ-0064``, 358 buffers); then
       setup -385.3 ps, TNS -1,835,720 ps, hold -42.0 ps; 75,456 cells

With placement parasitics the global-route database still reads -278.7 ps
setup and +13.9 ps hold, so the global routes' layers cost 107 ps of setup
and 56 ps of hold here, against 35 ps of setup in run 09. Most wire sits on
M2 and M3 while M5 and M7 are lightly used.

Detailed routing started at about 07:57 on 12 threads. Iteration 0 took 31
minutes and left 33,659 violations, iteration 1 took 46 minutes and left
6,691. The run was still in iteration 2 when the session ended and the
machine was replaced, which stopped it; none of its databases survived.

Sign-off
--------

Not reached: run 10 has no GDS and no sign-off verdict. Run 12 repeats the
clean build on the flow of 2ed8091 (HB delay cells in the hold repair,
resistance-aware global routing).
