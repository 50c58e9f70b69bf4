Placement of 4b3c9e1
====================

The second run took the RTL of 4b3c9e1 through detailed placement with the flow
constraints of this revision (``scan_en`` paths bounded by ``set_max_delay``) and the
outline of the first run. Synthesis gave 52,896 cells and 10,230 um2 (Liberty areas), so
the start utilization came out at 47.3%, inside the 46 +- 2% that the floorplan check
allows.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup WNS
     - -322.7 ps
     - +0.9 ps
   * - Setup TNS
     - -1,392,917 ps (all corners)
     -
   * - Worst hold, ideal clocks
     - +11.7 ps
     - -0.9 ps (SRAM ``wdata_in``)
   * - Violating setup endpoints
     - 7,108
     -

Global placement ended with 1.35% of the routing tiles overflowed (``GPL-0042 Number of
overflowed tiles: 999 (1.35%)``). Detailed placement left no violation
(``FLW-0012 Placement violations .``) with an average displacement of 0.2 um. The placed
block holds 57,716 cells without taps (8,839 scan flops, 14,397 buffers and inverters) and 8,090 um2 of cell area, at 49.9% utilization with taps and SRAMs.

Worst paths
-----------

Violating endpoints by group at the slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_tx.xbar_flit_data``
     - 256
     - -322.7
   * - ``u_alloc.credit_nz``, ``reach_idle``, ``reach_tail``, ``credit``
     - 576
     - -308.6
   * - ``u_staging`` entries
     - 4,574
     - -285.9
   * - SRAM ``raddr_in``, ``ren_in``
     - 96
     - -271.5
   * - ``u_alloc.xbar_req_port``, ``xbar_req_vc``, ``xbar_req_valid``
     - 56
     - -272.5

Four causes stand behind them:

1. ``rst_core_n`` enters logic directly. With its 50% input budget (484.8 ps) it passes a
   buffer tree of fanout 35 into the output multiplexer of ``u_tx.xbar_flit_data`` and
   into the credit counters of ``u_alloc``::

      484.8  484.8 v input external delay
      ...
      128.5  968.8 ^ place17374/Y (BUFx5_ASAP7_75t_L)
      ...
                  -322.7   slack (VIOLATED)

2. The pick (``u_alloc.xbar_req_valid`` through 17 cells, 626 ps) then drives the select of
   the 256-bit output multiplexer across the strip. The select's buffer tree alone takes
   about 400 ps (-300.7 ps at ``u_tx.xbar_flit_data[155]``).
3. The same pick forms the refill read address, which reaches the farthest SRAM
   (``u_buffer.u_sram_b2_s1``) at -267.4 ps.
4. SRAM read data (239.8 ps clock to output with the 10% derate) passes 20 cells of
   route decode into ``u_alloc.xbar_req_port`` (-101.2 ps).

These need RTL changes (a registered core reset, a registered or duplicated pick select,
the refill address and the refill decode split over two cycles). The flow was not tuned
against them.
