Fences on 4b3c9e1
=================

The picture of run 02 showed the register file placed beside the allocator
instead of at the east end. Counted by column, 61% of the named ``u_csr``
cells sat in slice 3 and 29% in slice 2, and only 9% in the east end. The
register file has no data path into the slices: its configuration outputs
are static and its event inputs are registered on arrival. The allocator,
which fans out to all four slices, sat east of the centre (mean x 174.4 um
against the column's 151.7 um, 34% of its registers in slice 2). This run
took the RTL of 4b3c9e1 through detailed placement twice, first with an east
fence for the register file and the AXI slave, then with a second fence for
the allocator in the middle of the control column. Nothing else changed from
run 02.

East fence
----------

The fence script collected the group from the instance names and their
exclusive fan-in and reported::

   [INFO FLW-0932] east_fence from 302.400 to 339.120 um holds 6479 cells, 1000 um2, 40% of its 2498 um2

The first attempt stopped in detailed placement, because the fence's west
edge (302.36 um) lay between two sites and the legalizer had put four cells
across it::

   [WARNING DPL-0008] Region placement check failed (4).
    u_csr.cfg_size_m1\[4\]$_SDFFE_PP0P_
   [ERROR DPL-0033] detailed placement checks failed.

The fence edges are now moved inward onto the site grid. Global placement
also left 196 port and timing buffers inside the fence, outside its group,
and these now join the group after resizing
(``[INFO FLW-0942] 196 free cells joined east_fence``). Detailed placement then
passed (``FLW-0012 Placement violations .``). The register file and the AXI
slave ended 100% inside the east end.

Allocator fence
---------------

The second fence put the allocator and its exclusive fan-in (11,316 cells,
1,506 um²) into 44 um in the middle of the control column, at 50% of its
area::

   [INFO FLW-0932] allocator_fence from 129.762 to 173.718 um holds 11316 cells, 1506 um2, 50% of its 2991 um2

The pick loop runs from the credit registers through the staging and ring
state back into the allocator, and the fence pushed that state out of the
column. The worst path became the loop itself, 28 cells from
``u_alloc.credit_nz[52]`` back to ``u_alloc.credit_nz[61]``::

      152.0  152.0 ^ u_alloc.credit_nz[52]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
      140.7 1221.2 v _84478_/Y (OR4x1_ASAP7_75t_SL)
     ...
                    -555.9   slack (VIOLATED)

The allocator fence is not part of the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02, no fence
     - East fence
     - East and allocator fences
   * - Setup WNS, slow corner
     - -322.7 ps
     - -318.7 ps
     - -555.9 ps
   * - Setup TNS, slow corner
     - -1,392,917 ps
     - -1,307,779 ps
     - -2,432,183 ps
   * - Violating setup endpoints
     - 7,108
     - 7,104
     - 7,118
   * - Worst hold, fast corner, ideal clocks
     - -0.9 ps
     - -0.1 ps (``u_rx.d_data[167]``)
     - -7.9 ps (SRAM ``wdata_in``)
   * - Overflowed tiles at global placement
     - 1.35%
     - 1.65%
     - 2.47%
   * - Cells without taps, cell area
     - 57,716, 8,090 um²
     - 57,348, 8,048 um²
     - 58,091, 8,125 um²

Cell area here is the area of the cells' outlines without taps and SRAMs.

With the east fence, the worst slack of each group moved as follows.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 02 (ps)
     - East fence (ps)
   * - ``u_tx.xbar_flit_data``
     - -322.7
     - -310.0
   * - ``u_alloc.credit`` and ``credit_nz``
     - -308.6
     - -318.7
   * - ``u_staging`` entries
     - -285.9
     - -283.9
   * - SRAM ``raddr_in``, ``ren_in``
     - -271.5
     - -246.0
   * - ``u_alloc.xbar_req_port``, ``xbar_req_vc``, ``xbar_req_valid``
     - -272.5
     - -265.7

The refill address gained 25 ps, but the allocator moved further east (mean
x 184.8 um, 41% in slice 2), pulled by ``rst_core_n`` and by
``cfg_enable_next``, which the register file drives combinationally. The
credit counters, which the core reset pin still reaches through 20 cells,
lost 10 ps. Congestion rose from 1.35% to 1.65% of the tiles, because the
cells that used to fill the east end now crowd slices 2 and 3.

The slices' data registers were already in their own columns in run 02
(96 to 100% of each slice's input, staging and output bits) and get no
guidance. No channel blockages were added: this run did not map where the
overflowed tiles lie.

CI variant
----------

The same floorplan in the CI variant (no floorplan repair, wirelength-driven
global placement) took 4 minutes 15 seconds from the synthesized netlist to
global placement, against about 15 minutes in the full flow. Its floorplan
repair found nothing to do::

   repair_timing -setup_margin -10000 -hold_margin 0 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
   [INFO RSZ-0098] No setup violations found

Both placement checks passed on its database in 35 and 31 seconds, the
floorplan check in 5 seconds and the early sign-off run in 1 minute
37 seconds. The four placement-check cases (unconstrained crossbar outputs,
a misspelt port pattern, an SRAM turned R180 and a cut supply pin) each
failed on the CI variant's database as they do on the full flow's.

Not checked
-----------

The east fence run shared the machine with a second placement of the same
RTL, and the allocator fence run with the CI checks, so their run times are
not comparable with run 02. The
congestion map was not examined, and hold was judged with ideal clocks only.
