Placement of 3dec5db
====================

This run took the RTL of 3dec5db, which keeps the core reset pin out of the
output multiplexer and the field enables, through detailed placement with
the east fence of run 05. The pick loop restructure of run 04 was not
merged, so the allocator is the one of 4b3c9e1. Outline, constraints and
placement settings are those of run 02.

Synthesis gave 49,688 cells, and the floorplan reported 10,108 um² with the
SRAMs. After the scan swap and the tie cells the start utilization was
46.5%. The floorplan repair, with ideal wires, ended at -26.9 ps against
-139.9 ps for 4b3c9e1::

       final |       0 |     501 |        0 |      0 |   184 |    +0.1% |  -26.910 |   -41660.3 |     -963.8 |     36 | u_buffer.u_sram_b0_s0.u_macro/raddr_in[1]

The fence took the register file and the AXI slave with their own logic,
and resizing left 175 more cells inside it::

   [INFO FLW-0932] east_fence from 302.400 to 339.120 um holds 6508 cells, 1001 um2, 40% of its 2498 um2
   [INFO FLW-0942] 175 free cells joined east_fence
   [INFO FLW-0012] Placement violations .

Global placement ended with ``GPL-0042 Number of overflowed tiles: 984
(1.33%)``. The whole run took 15 minutes 19 seconds on 8 threads: synthesis
4:17, floorplan 2:08, global placement 5:04,
resizing 0:49 and detailed placement 0:52.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 4b3c9e1, run 02
     - 4b3c9e1, east fence
     - 3dec5db, east fence
   * - Setup WNS, slow corner
     - -322.7 ps
     - -318.7 ps
     - -260.6 ps
   * - Setup TNS, slow corner
     - -1,392,917 ps
     - -1,307,779 ps
     - -1,041,466 ps
   * - Violating setup endpoints
     - 7,108
     - 7,104
     - 7,224
   * - Setup WNS, fast corner
     - +0.9 ps
     - -8.0 ps
     - +225.3 ps
   * - Worst hold, fast corner, ideal clocks
     - -0.9 ps
     - -0.1 ps
     - -16.0 ps (45 endpoints)
   * - Overflowed tiles at global placement
     - 1.35%
     - 1.65%
     - 1.33%
   * - Cells without taps, cell area
     - 57,716, 8,090 um²
     - 57,348, 8,048 um²
     - 54,771, 7,891 um²

All 45 hold misses are SRAM ``wdata_in`` pins at the fast corner with ideal
clocks, worst ``u_buffer.u_sram_b2_s2.u_macro/wdata_in[55]``. Hold is
repaired after the clock tree, so this figure is only a measure of how much
the repair will have to add.

Worst paths
-----------

No failing path starts at ``rst_core_n`` any more. The worst is the pick
loop of the allocator, 30 cells from a request register back to a credit
flag::

   Startpoint: u_alloc.xbar_req_valid[3]$_DFF_P_
   Endpoint: u_alloc.credit_nz[12]$_SDFF_PP0_
       50.0   50.0 v u_alloc.xbar_req_valid[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
      ...
       51.1  845.6 v place17053/Y (BUFx10_ASAP7_75t_L)
       91.6  937.2 v _84116_/Y (AND2x2_ASAP7_75t_SL)
      ...
       30.6 1176.6 v _89014_/Y (OR3x1_ASAP7_75t_SL)
                   -260.6   slack (VIOLATED)

Violating endpoints by group at the slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_alloc.credit_nz``, ``credit``, ``reach_idle``, ``reach_tail``
     - 576
     - -260.6
   * - ``u_staging`` entries (``shift_data``, ``data``, ``tag``)
     - 4,238
     - -239.5
   * - ``u_alloc.row_count``
     - 256
     - -221.2
   * - ``u_tx.xbar_flit_data``
     - 256
     - -216.5
   * - ``u_alloc.xbar_req_port``, ``xbar_req_vc``, ``xbar_req_valid``
     - 56
     - -211.8
   * - SRAM ``raddr_in``, ``ren_in``
     - 96
     - -210.9
   * - ``u_buffer.slot_head``, ``slot_tail``
     - 768
     - -171.1

The remaining causes are those that run 04 named for the allocator: the
one-cycle pick loop itself, the refill address formed from the pick, and the
pick's fan-out to the staging shift registers and the output multiplexer
across the strip. None of them is a placement fault. The six worst groups
lie within 50 ps of each other, so no single guidance change will close the
period.

Placement
---------

The register file and the AXI slave sit wholly in the east end, and each
slice's data registers stay in their own columns (91 to 100%). The
allocator sits further east than in run 02 (mean x 186.7 um against the
column's centre at 151.7 um, 45% of its registers in slice 2), even though
the core reset pin no longer reaches it. Its pull toward the register file's
configuration outputs was not measured. Fencing it made the loop worse
(run 05).

The placement picture ``place.png`` shows this run.

Not checked
-----------

Hold was judged with ideal clocks, the congestion map was not examined, and
the run was not taken past detailed placement.
