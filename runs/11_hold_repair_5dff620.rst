Hold repair, scan order, tree and layers on the tree of 5dff620
===============================================================

These experiments took the database before repair (``4_1_pre_repair.odb``) of
run 10, the clean build of 5dff620, and repaired hold on copies of it in
scratch sessions, each on one thread, with the flow's constraints, both
corners, placement parasitics and the 15 ps hold margin. They decide how the
flow repairs hold; none of them was routed.

At the start the database had 6,508 endpoints failing hold within the margin,
worst -90.6 ps, TNS -46,314 ps, nearly all of them scan inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Repair
     - Cells added
     - Time
     - Result
   * - The flow of 5dff620 (run 10): ``repair_timing -hold``, the platform's
       cells
     - 11,722
     - 52 min
     - hold +12.9 ps after legalization; setup -278.5 ps, TNS -1,272,550 ps
   * - The same with the HB delay cells freed
     - 5,937
     - 89 min
     - hold +15.0 ps, setup -278.2 ps; all ``HB4xp67_ASAP7_75t_R``
   * - Scan chains ordered again by clock arrival (below), then repair with
       the HB cells
     - 5,315
     - 60 min
     - hold +15.0 ps, setup -278.2 ps; 5,675 endpoints failing at the start,
       TNS -34,370 ps

The HB cells also halved the repair of run 09's tree database (2c34826, the
first outline): 5,937 cells, all ``HB4xp67_ASAP7_75t_R``, in 87 minutes,
against the 11,786 buffers of the flow in run 09, with hold met (+15.0 ps) and
setup unchanged (-291.3 ps). The flow takes the HB cells from 0828512 on,
freed only around ``repair_timing -hold``.

Scan order against the tree
---------------------------

The chains are stitched by location before the tree exists. A scratch script
(not merged) traced each chain after the tree, took each flop's slow clock
arrival, and reversed chain segments where that lowered a cost of wire length
plus 2 um for each ps by which a hop's next flop is clocked later than 5 ps
before the previous one. It kept each chain's flops, ports and first flop::

   before  hops late by more than  5 ps: 1,919   10 ps: 1,462   20 ps: 806   40 ps: 52
   after   hops late by more than  5 ps:   810   10 ps:   431   20 ps: 124   40 ps:  8
   scan wire 18,709 um -> 26,042 um (+39%)

The failing endpoints fell only from 6,508 to 5,675, because with the 15 ps
margin and 8 ps of hold uncertainty a scan hop fails hold even between flops
clocked together, and the repair with HB cells then added 5,315 cells against
5,937 (10% fewer) in 60 minutes against 89. For 7.3 mm more scan wire and a
second stitching step, whose chain order the shift simulation would have to
follow, that was not taken into the flow; the delay cells are the fix.

Clock tree options
------------------

``clock_tree_synthesis -balance_levels``, which was to balance gated against
ungated branches, is obsolete in the installed OpenROAD (``CTS-0132``) and
built the same tree as without it.

A first attempt at late clock gates moved each late gate's clock pin onto the
ungated tree net nearby whose driver's output came earlier by the gate's
lateness. On run 09's tree database 22 of 27 moved gates landed on one net
(``delaynet_8_clk_core``), which would load it far beyond what the tree
builder sized it for, so that version was dropped.

A second attempt gave each late gate a ``BUFx4`` of its own, fed from the
nearest ungated tree net that comes earlier by the gate's lateness (at most
four new loads a net, within 80 um), with the delay chains then taking up any
overshoot. On the tree database of run 10 it fed 25 of the 36 late gates, but
the worst gated group went from -88.5 to -102.9 ps off the ungated mean. Three
fed counter gates came about 35 ps earlier, but gates that found no feed came
out up to 14 ps later, and some fed gates no earlier, after the new loads on
upper nets (one of them ``clknet_1_1_0_clk_core``, a first level of the tree)
and the delay chains that followed; the cause was not traced further. It was
not merged either. The late
counter gates stay listed with the skew in ``signoff/pending``.

Layer assignment at global route
--------------------------------

Global route of run 10 left most wire on M2 and M3 (44.5% and 37.6% of their
resources against 17.1% on M5 and 2.1% on M7), and its parasitics cost 107 ps
of setup against placement estimates. Two scratch sessions on three threads
routed the tree database of run 10 globally, without repair, and timed it
with global-route parasitics::

   stock layer assignment        setup -385.3 ps   TNS -1,851,954 ps   hold -73.0 ps
   global_route -resistance_aware setup -264.5 ps   TNS -1,265,688 ps   hold  +0.6 ps

The resistance-aware run took about 15 minutes of routing against 2, and did
not stop on overflow; its congestion report was not written. The flow sets
``ENABLE_RESISTANCE_AWARE = 1`` in ``flow/route.mk`` from the next commit; no
build has been detail-routed with it yet, so the gain after extraction is
not known.
