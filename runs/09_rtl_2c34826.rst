Placement and clock tree of 2c34826
===================================

This run took the RTL of 2c34826 (the pick selected last in allocator, staging,
flit buffer and link receive, clock-gate enables free of the pick, counter
clears decoded at the AXI request) through synthesis, placement and the clock
tree with the flow of f0c27cb, in the first outline (343.44 x 70.2 um). It ran
on 8 threads.

Placement
---------

Synthesis gave 56,654 cells, 12% more than a3e64f0 (50,575). The floorplan
check then failed on the starting utilization::

   FAIL: start utilization 49.6% (11528 of 23221 um2), target 46% +- 2

The outline is widened to 370.44 x 70.2 um for the next run (see the plan's
Outline). Placement, with ideal clocks::

   u_staging.g_vc[3].g_entry[0].shift_data[157]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  911.4 1123.4 -211.9 (VIOLATED)
   tns max -776113
   violating endpoints: 6934 setup, 35 hold

Of the failing endpoints, 4,472 are in head staging, 1,129 in the allocator,
969 in the flit buffer, 268 in the output register and 94 in link receive.

Clock tree
----------

Delay buffers went in at 12 of the 56 clock gates (their registers were 26
to 42 ps early), and 11 buffers ahead of ``clk_axi``::

   cts_gates: 12 buffers at 56 gates, worst gated group now -104.6 ps off its clock's ungated mean
   cts_post: 11 balance buffers, mean arrival at slow: clk_core 435.4 ps, clk_axi 409.7 ps

Before repair, setup with propagated clocks was -291.4 ps (7,097 endpoints),
against -452.7 ps for a3e64f0 in run 08, so freeing the gate enables took the
gates off the top of the list. Hold repair with a 15 ps margin then inserted
11,786 buffers (6.9% of the area) in 64 minutes and stopped short::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11786 hold buffers.

Most of them are on scan inputs, where a chain hops between registers of
different clock branches. After the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS at the slow corner
     - -290.8 ps, -1,186,737 ps
   * - Worst hold
     - -19.7 ps
   * - Mean arrival, ``clk_core`` / ``clk_axi``, slow
     - 435.5 / 414.5 ps
   * - Mean arrival, ``clk_core`` / ``clk_axi``, fast
     - 259.6 / 240.4 ps
   * - Register insertion, ``clk_core``, slow (min, mean, max)
     - 382.2, 435.5, 534.8 ps, skew 152.6 ps against the 30 ps goal
   * - Register insertion, ``clk_core``, fast
     - 217.0, 259.6, 325.6 ps, skew 108.6 ps
   * - Skew, ``clk_axi``, slow and fast
     - 20.5 and 14.1 ps
   * - SRAM clock pins, slow
     - 452.1 to 481.4 ps, mean 464.3 ps
   * - Standard cells after the tree and repair, SLVT share
     - 74,114 without taps and fill, 13.2% SLVT (``make check-vt``)

``make check-clock`` on this database (placement parasitics) passed the
balance of the two trees at both corners. The ``clk_core`` skew is five times
the goal. It comes from the spread between clock-gate branches and the
ungated tree, which the tree builder balances coarsely, and it is what makes
the scan-input hold repair so large. Reordering the chains after the tree
and balancing the gated branches in the tree builder's own terms are the next
steps.

Global route
------------

Global routing found no overflow (29.3% of the resources used), and the repair
with global route parasitics fixed the remaining hold misses with 1,155 more
buffers::

   Total          3130447        918545           29.34%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1155 hold buffers.
   worst slack max -326.18
   worst slack min 1.02

Setup reads -326.2 ps (TNS -1,505,881 ps) with global route parasitics.
Detailed routing was started next and had not ended when this record was
written.

``scripts/hold_buffers.tcl`` on the global route database counts 15,321
instances named ``hold*``, more than the 12,941 that the two repairs reported
(the difference was not traced). The chains of them that end at a scan input
number 4,776 and those that end at a data input 456, so about nine tenths of
the hold repair serves the scan chains::

   hold buffers: 15321, chains ending at a scan input 4776, at a data input 456, inside a chain 10089
 The chains are stitched by
location after global placement, before the tree exists, and hop between clock
branches whose arrivals differ by up to 150 ps. Stitching again after the tree,
in order of clock arrival within each stretch of a chain, is the next step.
