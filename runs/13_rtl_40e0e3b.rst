Placement and clock tree of the restructured RTL (40e0e3b)
==========================================================

This run took the first RTL of the restructured pipeline (40e0e3b, the pick's
loop confined to the control column, ``STAGE_DEPTH`` 3) through synthesis,
placement and the clock tree, in a scratch worktree of 40e0e3b with the outline
that f7f5958 then committed (399.76 x 81.54 um) and the repair margins of
9efd2f2. Placement ran on 8 threads and the tree stage on 4.

Outline
-------

The first try kept the old height and widened the strip to 442.7 x 89.9 um
from Yosys's cell area. The floorplan stage then reported a far lower
utilization than Yosys's area suggests, because the flow removes the
synthesis buffers before it measures::

   [INFO IFP-0104] Effective utilization:                0.350
   cells 11146 macros 3371 taps 163 core 38652 util 37.6%

The outline is therefore taken from the floorplan's own area (11,146 um² of
cells after the scan swap and 3,371 um² of SRAMs) at 46% and an aspect of 5:
a core of 397.60 x 79.38 um (294 rows) and a control column of 100 um. The
floorplan check then passes::

   pass: start utilization 46.0% (14516 of 31557 um2), target 46% +- 2
   pass: core 397.5 x 79.4 um, aspect 5.01, allowed 4.5 to 5.5

Placement
---------

Ideal clocks, placement parasitics, slow corner::

   g_slice[1].u_slice.sram_read_enable[1]$_SDFF_PP0_/D  -154.7 (VIOLATED)
   tns max -19450
   violating endpoints: 457 setup, 136 hold

Run 10 read -196.9 ps and TNS -854,232 ps on the old pipeline, with 7,176
failing endpoints after the tree. The ten worst endpoint groups:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst (ps)
     - Endpoints
     - Start of the worst path
   * - ``g_slice[].u_slice.sram_read_enable``
     - -154.7
     - 12
     - ``u_csr.cfg_enable``
   * - ``u_alloc.f_kept``
     - -145.2
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``u_alloc.f_vc_ge1``
     - -141.5
     - 8
     - ``u_csr.cfg_rowlim[3]``
   * - ``u_alloc.f_idle``
     - -130.6
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``u_alloc.f_vc_ge2``
     - -126.8
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``u_alloc.f_free``
     - -123.9
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``u_alloc.f_reach_idle``
     - -114.1
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``g_slice[].u_slice.sram_read_row``
     - -108.9
     - 22
     - ``u_csr.cfg_enable``
   * - ``u_alloc.f_reach_tail``
     - -108.8
     - 8
     - ``u_csr.cfg_rowlim``
   * - ``u_alloc.xbar_release_vc``
     - -102.2
     - 3
     - ``u_csr.cfg_rowlim``

Every one of them starts in the register file, which stands in the east
fence about 200 um from the control column. ``cfg_enable`` spends 310 ps in
its buffer chain before the refill choice starts. The remaining groups are
the D stage from the decoder's routing copy (-24.0 ps into the staging tags,
-13.0 ps into the request slots) and the rewrite of a raw head from the SRAM
through the decoder into slice 0's staging (-25.4 ps, 240 ps of it the
SRAM's clock-to-output). The pick itself and the slices' copies do not
appear. b04fb10 gives the column exact copies of the configuration, loaded
from the register file's next-state values, and moves the raw rewrite to X.

.. image:: place_13.png

The picture shows the control column spread over about 150 um in the middle,
the slices gathered around their SRAMs, and the east fence.

Clock tree
----------

The tree stage, with the fence join of 8f47603 and an SRAM clock buffer each,
delayed 42 of 136 gates and put 13 buffers ahead of ``clk_axi``::

   cts_gates: 42 buffers at 136 gates, worst gated group now -28.2 ps off its clock's ungated mean
   cts_post: 13 balance buffers, mean arrival at slow: clk_core 474.5 ps, clk_axi 465.1 ps
   [INFO RSZ-0032] Inserted 8958 hold buffers.
   tns max -55591.76
   worst slack max -210.18
   worst slack min 11.29

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - After the tree
   * - Setup WNS, TNS at SS
     - -154.7 ps, -19,450 ps
     - -210.2 ps, -55,592 ps
   * - Worst hold
     - 1.8 ps (ideal clocks)
     - +11.3 ps
   * - Cells without taps, area
     - 79,987, 11,013 um²
     - 91,766, 12,418 um²
   * - Mean arrival ``clk_core`` / ``clk_axi``, slow
     -
     - 474.6 / 468.5 ps
   * - Mean arrival ``clk_core`` / ``clk_axi``, fast
     -
     - 289.6 / 270.5 ps

Hold repair needed 8,958 cells against 5,937 in run 12, with 44% more flops,
nearly all of them on scan inputs. The chains are to be restitched after the
tree in order of clock arrival to cut them. The clock-tree balance check was
not run on this scratch database, and nothing after the tree was run.
