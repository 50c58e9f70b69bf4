Run 32: ``make signoff`` of 41f671f from an empty build
=======================================================

``make signoff`` of 41f671f ran in a clean clone of the repository whose ``build`` linked to
an empty folder, on 12 threads, from 01:22:47 on 2026-12-26, beside a link to the lock
folder, so the sign-off command's ``lock`` check could run. It was meant as the release run
of the mended RTL (035d789, revision 1.1's patch of be7ff14 with the split of b0f6701) with the
clock tree mends of 1a757d4, 3239f69 and 41f671f.

A first start of 1a757d4 (00:50 to 01:22) was stopped during placement, before its tree
stage, when the tree stage of the working tree showed the ``clk_axi`` balance left the two
clocks' means 30.7 ps apart at FF (3239f69 mends it); its build was discarded.

Clock tree
----------

Cause of the 104.0 ps of ``clk_core`` skew at SS of runs 30 and 31, read on the tree stage's
snapshot before repair (``4_1_pre_repair.odb`` of this session's working tree, built from
the same placement as run 32's) with placement parasitics at SS, by a trace of each clock
gate's clock input to the port (an ad-hoc script, not kept): the tree builder's latency
balance (CTS-0033) put 23 delay buffers on the clock gates' tree. Grouped by the delay
buffers on each gate's path, the latest register behind each gate came at:

.. list-table::
   :header-rows: 1

   * - Delay buffers on the path
     - Gates
     - Latest register, mean over the gates (ps)
     - Range (ps)
   * - 0
     - 6
     - 477.4
     - 474.5 to 481.7
   * - 1
     - 50
     - 475.3
     - 462.6 to 491.4
   * - 2
     - 60
     - 485.3
     - 470.2 to 500.8
   * - 3
     - 11
     - 524.6
     - 499.3 to 544.6
   * - 4
     - 8
     - 559.0
     - 557.4 to 561.3

against an ungated mean of 474.4 ps. The eight gates behind four (slice 0's staging entries
of VCs 0 to 4, behind ``delaybuf_16`` to ``_19`` with the long-wire buffer
``max_length16742`` between them) were about 85 ps late before any routing: the balance's
own estimate of those branches, not the routed wires, put them there. ``make check-clock``
on that snapshot with placement parasitics read 96.4 ps at SS and 61.1 ps at FF.
``-delay_buffer_derate 0`` on the tree command was tried and changed nothing (23 delay
buffers again).

Mends, each measured on that snapshot with placement parasitics before it went into the
flow:

* ``flow/cts_delay_trim.tcl`` (1a757d4) removes, from the leaves up, each delay buffer under
  which the latest gated group comes more than half the buffer's delay late and the
  earliest would end no more than 45 ps early. It removed 12 of 21, and the gated groups
  lay 14.1 ps early to 16.5 ps late (from up to 84.3 ps late): skew 51.0 ps at SS and
  39.6 ps at FF.
* The ``clk_axi`` balance chain (3239f69) is finished on the two clocks' means at SS and FF.
  Sized on the root's arrival alone it stopped at 11 buffers, and the means lay 24.1 ps
  apart at SS and 30.7 ps at FF after repair, over the limit of 30 ps.
* ``flow/cts_upsize.tcl`` (41f671f), pass 1 of clock skew attempt 2, swaps the driver of
  the slowest leaf inputs to ``BUFx16f``: one driver, ``clkbuf_6_21__f``, whose 74 um net
  fed the latest ungated leaves at the west end; skew 51.7 to 44.9 ps at SS.

Run 32's tree stage is byte for byte the working tree's (``4_cts.odb`` compared with
``cmp``). Its log::

   cts_delay_trim: removed 12 of 21 delay buffers, gated groups now -23.6 to 15.4 ps after their clock's ungated mean
   cts_gates: 12 buffers at 136 gates, worst gated group now -15.4 ps off its clock's ungated mean
   cts_upsize: 1 tree buffers to BUFx16f_ASAP7_75t_L, clk_core mean 475.8 ps
   cts_post: 12 balance buffers, means of clk_core minus clk_axi 3.5 ps at slow, 18.4 ps at fast

``make check-clock`` on that ``4_cts.odb`` with placement parasitics::

   CLOCK TREE PASS: SS mean clk_core 446.4 clk_axi 447.0 ps, difference -0.6 ps (limit 30), skew clk_core 45.2 clk_axi 16.8 ps; FF mean clk_core 274.3 clk_axi 257.8 ps, difference 16.4 ps (limit 30), skew clk_core 37.3 clk_axi 7.5 ps

Setup after the tree +28.9 ps, hold +11.5 ps; at global route -10.3 ps (TNS -86.3 ps), hold
+15.0 ps.

Build
-----

Synthesis 01:22 to 01:28, placement to 01:44, the tree stage to 02:06, global route to
02:27, detailed routing 02:27 to 04:47 (2 h 20 min against 65 min in run 31: 28,730
violations after the first iteration, 3,638, 2,510, then 10 and 0; peak 33.7 GB), metal
fill, the final report and GDS to 05:02. Wire 545,773 um (542,883 um in run 31).

``make close`` (05:02 to 05:16): routed -13.5 ps (TNS -91.9 ps, 16 endpoints) at 969.7 ps,
hold +19.6 ps at SS and +6.8 ps at FF, then +11.4 ps after 176 swaps to SLVT, none slowed
for hold; 1,877 cells on 1,879 clock nets kept.

Clock tree, routed
------------------

``make check-clock`` on the routed base (``6_final.odb`` with the flow's ``6_final.spef``),
run by hand in the clone at 05:07 with its own output folder, beside ``make close``::

   CLOCK TREE FAIL: SS trees out of balance, mean clk_core 397.6 clk_axi 429.0 ps, difference -31.5 ps (limit 30), skew clk_core 37.3 clk_axi 18.4 ps; FF mean clk_core 239.6 clk_axi 249.0 ps, difference -9.4 ps (limit 30), skew clk_core 27.6 clk_axi 8.8 ps

The ``clk_core`` skew is 37.3 ps at SS and 27.6 ps at FF, from 104.0 and 61.6 ps in runs 30
and 31, within the listed 51.0 ps. The two clocks' means are 31.5 ps apart at SS, over the
limit of 30 ps (review row R14): the checks lane's ``clock-tree`` step of this run will
fail on it. Against the tree step's placement estimate (3.5 ps at SS and 18.4 ps at FF
before repair) the routed difference is 35.0 ps lower at SS and 27.8 ps lower at FF; the
estimate overstates the long ``clk_core`` tree against the short ``clk_axi`` one. Runs 30
and 31 had shown the same drift at SS (about 5 ps at the tree, 26.4 ps apart routed). Before
3239f69 the chain would have stopped at 11 buffers, which the drift puts near -7 ps at SS
and +5 ps at FF routed. f99e2b5 sizes the chain on each corner's measured difference less
that drift and takes out the buffer nearest the port while their average lies below
-12 ps; on the tree snapshot of this placement it removed one of 12 (-1.4 ps expected
routed). No routed run of f99e2b5 exists yet.

The 1.0625 GHz revision and revision 1.1
----------------------------------------

``make eco`` (05:16 to 05:28): the first round at 941.2 ps from -17.2 ps (TNS -466.7 ps, 68
endpoints) to -4.1 ps with 571 swaps to SLVT, the second to +10.1 ps with 32 more (603 in
all, against 814 in run 31); hold +19.6 ps at SS and +6.8 ps at FF throughout.

``make wrap-patch`` started at 05:28: the patch planned 634 cells and split the merged raw
direction bit's 34 loads behind four buffers, as b0f6701 writes it. Its first detailed route
stopped with DRT-1231 on ``u_csr.g_counter[15].value[11]`` (pin SE), a pin that is not among
the three that the Makefile names, and the script routed that net again from the start and
started a second route. At 06:54 the kernel killed that route for memory (32.0 GB
resident): CI had been started beside it at 06:49 in another clone, and its synthesis and
placement took the memory that the route still needed. ``make wrap-patch`` and ``make wrap``
therefore failed, and revision 1.1 of this layout has no route, closing round, touched
count or verdict. Running CI beside a patch route was a mistake of this session: the
README's note that ``make signoff`` needs the machine to itself covers it.

Sign-off of the base, by hand
-----------------------------

Since the lanes could not end within the session, the sign-off command was run by hand on
run 32's closed base in the clone, as soon as ``make close`` had written it, with its own
output folder and without ``--record`` (05:16 to 06:49, 4 threads, beside ``make eco`` and
``make wrap-patch``)::

   signoff run signoff/torus_ingress.toml --out build/signoff/hand_closed -j 4
   SIGNOFF PASS torus_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed; ``record`` passed 21 of 21 items against runs/signoff.csv. Setup +11.4 ps
at 969.7 ps, hold +6.8 ps, 57,620 timed endpoints, power 120.4 mW at TT on the workload,
wire 545,770 um, cell area 12,310 um2, 85,887 cells synthesized, 262.7 Gb/s on the
workload. ``make sram-paths``, the views and the own checks of the lanes were not run on
this database; the 1.0625 GHz revision was not judged.

What did not run
----------------

Run 32's build took 3 h 40 min to GDS against 1 h 40 min in run 31. After the failed patch
steps its lanes started at 06:54 (the feed-point check passed); none could end within the
session, the wrap lane and its checks had no database to judge, and the run was stopped at
07:10, before the session's end. ``make signoff`` gave
no verdict of its own. Its base fails the means limit in any case, so it is not the release
run.
