First placement
===============

The first run through detailed placement used the RTL of the working tree between
5885b7e and 4b3c9e1, the outline fixed from its floorplan (341.28 x 68.04 um core, 46%),
and the flow constraints with a ten-cycle multicycle path from ``scan_en``.

Constraint fault
----------------

The floorplan report showed a hold check on a clock gate 8.7 ns away from its launch edge::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_axi.u_rdata_gate.u_icg
             (rising clock gating-check end-point clocked by clk_axi)
   ...
                     8722.12   data required time
                    -8705.87   slack (VIOLATED)

``set_multicycle_path -setup 10`` counts cycles of the capture clock, and ``-hold 9`` counts
cycles of the launch clock, so on paths from ``scan_en`` into ``clk_axi`` the hold edge moved
nine core periods. The flow constraints now give the ``scan_en`` paths a
``set_max_delay`` of ten core periods instead, which leaves their hold checks as the clocks
give them. The committed mode constraints were not affected, since sign-off holds ``scan_en``
by case analysis.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - -266.9 ps
   * - Setup TNS, slow corner
     - -1,133,634 ps
   * - Worst hold, fast corner, ideal clocks
     - -12.3 ps (SRAM ``wdata_in``)
   * - Overflowed tiles at global placement
     - 0.93 %
   * - Cells (no taps), area
     - 55,880, 7,998 um2
   * - Utilization with SRAMs
     - 49.0 %

The worst path runs from a staging tag through 25 cells to the staging shift register::

   Startpoint: u_staging.g_vc[2].g_entry[0].tag[14]$_SDFF_PP0_
   Endpoint: u_staging.g_vc[7].g_entry[0].shift_data[86]$_DFF_P_
      63.2   63.2 v u_staging.g_vc[2].g_entry[0].tag[14]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
    162.6 1126.0 v place16620/Y (BUFx2_ASAP7_75t_L)
      43.3 1169.3 ^ _61662_/Y (OAI22x1_ASAP7_75t_R)
                     -266.9   slack (VIOLATED)

Before placement, with ideal wires, the floorplan repair already ended at -142.8 ps on the
refill address of ``u_buffer.u_sram_b0_s0``, so the logic depth of the pick and refill
paths, not the placement, sets the slack. These paths go back to the RTL.

The picture showed the register file placed beside the allocator rather than at the east
end, and the west and east ends of the strip nearly empty at a placement density of 0.62.
