Placement of a3e64f0 with stitched chains
=========================================

This run took the RTL of a3e64f0 (valid outputs held low until ``link_ready``
rises) through detailed placement with the flow of 991a2d2: the east fence
of run 05 and the scan chains stitched after global placement. Outline,
constraints and placement settings are those of run 06. It ran on 8 threads.

Synthesis gave 50,575 cells. The floorplan repair, with ideal wires, ended at
-21.7 ps on the read enable of ``u_buffer.u_sram_b2_s0``::

     570* |       0 |     451 |        0 |      0 |   118 |    +0.1% |  -21.672 |   -41755.8 |    -1239.3 |    170 | u_buffer.u_sram_b2_s0.u_macro/ren_in

The stitch wrote sixteen chains, 15 of 583 or 584 flops on ``clk_core`` and
one of 82 on ``clk_axi``::

   [INFO FLW-0961] chain  0 clk_core  583 flops, 1378 um, 26 clock branches, 195 branch changes, ...
   [INFO FLW-0961] chain 15 clk_axi    82 flops,   82 um,  3 clock branches,   9 branch changes, ...

Global placement ended with ``GPL-0042 Number of overflowed tiles: 880
(1.19%)``, and detailed placement found no cell in a wrong region and no
overlap. ``make check-floorplan`` passed its 35 checks (start utilization
46.8%, 16 chains holding all 8,839 scan flops, the east fence holding 6,342
cells), and ``make scan-sim`` flushed every chain::

   scan: 8839 flops in the chains, 8839 in the netlist
   SCAN PASS: 16 chains, 8839 flops

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3dec5db, run 06
     - a3e64f0, this run
   * - Setup WNS, slow corner
     - -260.6 ps
     - -258.7 ps
   * - Setup TNS
     - -1,041,466 ps
     - -1,167,194 ps
   * - Violating setup endpoints
     - 7,224
     - 7,135
   * - Worst hold, ideal clocks
     - -16.0 ps
     - -8.4 ps (30 endpoints, scan inputs and SRAM write data)
   * - Overflowed tiles
     - 1.33%
     - 1.19%
   * - Cells without taps, cell area
     - 54,771, 7,891 um²
     - 55,277, 7,928 um²
   * - SLVT share of the cells
     - not counted
     - 12.5%

The worst path is again the allocator's loop into a credit flag::

   u_alloc.credit_nz[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  911.1 1169.8 -258.7 (VIOLATED)

Of the violating endpoints, 4,568 are in head staging, 1,129 in the
allocator, 1,006 in the flit buffer (SRAM address, ring flags), 268 in the
output register, 97 in link receive and 67 in the register file. The hold
misses are scan inputs, where the chain hops between clock branches, and
SRAM write data; both are repaired after the clock tree. Chains and fence
cost no setup slack against run 06. The setup miss stays with the RTL.
