Run 32: ``make signoff`` of 41f671f from an empty build
=======================================================

``make signoff`` of 41f671f ran in a clean clone of the repository whose ``build`` linked to
an empty folder, on 12 threads, from 01:22:47 on 2026-12-26, beside a link to the lock
folder, so the sign-off command's ``lock`` check could run. It is the release run of the
mended RTL (035d789, revision 1.1's patch of be7ff14 with the split of b0f6701) with the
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
02:27. Detailed routing started at 02:27; its first iteration took 36 minutes (28,730
violations, peak 30.8 GB).
