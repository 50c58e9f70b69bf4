Run 21: clock skew, attempt 2 (leaf balance after the tree)
===========================================================

The ``clk_core`` skew of the closed base is 51.0 ps at SS (``make check-clock`` on run
20's routed database, as in run 17) against the goal of about 30 ps. This run reads where
the spread comes from and tries a fix after the tree, ``flow/cts_balance.tcl``. It is an
experiment beside the flow: run 20, the release run, was built without it.

Where the spread comes from
---------------------------

``scripts/report_clock_groups.tcl`` lists every ``clk_core`` register's slow arrival (the
mean of early and late rise, as ``make check-clock`` takes it) by leaf net, with the clock
gate above and the driver one level up. It was read on run 20's tree stage before repair
(``4_1_pre_repair.odb``, placement parasitics) and after global route (``5_1_grt.odb``,
the global route's parasitics)::

   tree stage:    groups: clk_core 13053 registers, min 441.7 mean 463.3 max 498.8 ps
   global route:  groups: clk_core 13053 registers, min 422.5 mean 450.0 max 476.2 ps

* Late, west end: the tree's fifth level drives up to 26 leaf buffers from one BUFx8 over
  up to 80 um of wire. The leaf buffers at the far end of such a net see 100 to 140 ps of
  input slew (``clkbuf_leaf_63_clk_core_regs``: 137 ps, from ``clkbuf_5_11_0`` 73 um
  away), and their registers come up to 35 ps after the mean at the tree stage.
* Late, slice 0 staging: the gates of the far slice's staging entries hang behind three of
  the tree builder's own delay buffers (``delaybuf_12`` to ``delaybuf_14``), about 31 ps
  each, and their registers came about 20 ps after the mean. ``flow/cts_gates.tcl``
  delays early gates only, so nothing corrected them.
* Early: the csr counters behind ``g_counter[31]``, the routing registers, and at global
  route the staging entries of slice 2 (input VC 1, entry 0), 24 to 27 ps before the mean.

What the trial does
-------------------

``flow/cts_balance.tcl`` (header comment) makes three passes after ``cts_gates.tcl``:
a tree buffer whose late leaves see more than 70 ps of slew becomes BUFx16f (7 buffers);
a late leaf buffer behind one of the tree builder's delay buffers is hung on that buffer's
input (3 leaves, ``delaybuf_12`` removed); a ``clk_core`` gate more than 12 ps early gets
one BUFx2 ahead of its clock pin (4 csr gates, 22.1 ps each). Two other fixes were tried on
the snapshot and dropped: BUFx24 instead of BUFx16f (its larger input load made the level
above later, 43.2 ps) and hanging the late west leaves one level up above an ordinary
tree buffer (the wire that it added to the trunk net made that net's other leaves about
15 ps later: 55.5 ps with the two latest leaves moved). A ``-balance_levels`` tree was also started: the tree builder
reports that option as obsolete and built the same tree.

Results
-------

``make skew-trial`` applies the script to the tree stage's snapshot and reports both.
For global route, the flow was run through the tree stage and global route with the script
sourced in ``flow/cts_post.tcl`` right after ``cts_gates.tcl`` (a variant on 3 threads,
started from run 20's placement). That run had an earlier version of the script, whose third
pass also padded the two ``clk_axi`` gates of the AXI read and write data, since it
compared them with the ``clk_core`` mean; the committed script skips gates of other clocks.
The ``clk_axi`` tree was then balanced against ``clk_core`` by ``cts_post.tcl`` as usual.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (flow as released)
     - With ``cts_balance.tcl``
   * - ``clk_core`` skew, tree stage, placement parasitics
     - 57.1 ps (441.7 to 498.8)
     - 41.3 ps (443.4 to 484.7)
   * - ``clk_core`` skew, global route
     - 53.7 ps (422.5 to 476.2)
     - 41.5 ps (423.0 to 464.5)
   * - Setup WNS / TNS at SS, global route
     - -12.97 / -140.79 ps
     - -9.55 / -34.49 ps
   * - Worst hold, global route
     - +15.01 ps
     - +15.01 ps
   * - Hold repair after the tree
     - 4,384 endpoints, +3.2% area
     - 4,357 endpoints, +3.2% area
   * - Mean arrival at SS, ``clk_core`` / ``clk_axi``, tree stage
     - 463.3 / 442.4 ps
     - 460.6 / 451.2 ps

The late tails are gone at global route; the latest leaves now lie within 17 ps of the
mean. What limits the figure now is the early side: the staging gates of slice 2 (input
VC 1, entry 0) come 24 ps before the mean at global route, but were within 9 ps of it at
the tree stage, where the third pass reads them, so they were not padded. The tree
stage's placement estimate puts gated branches later, against the ungated ones, than
global route does.

Not done
--------

The variant was not routed, so its routed skew is not known; the routed skew of the
released flow is 51.0 ps against 53.7 ps at its global route. The script is not part of the
flow: taking it in changes the base's tree, and so both revisions, which needs a new
``make signoff`` of both. The early side needs the third pass to read the gated branches
with global-route parasitics, or a margin for the difference, which this run did not
try.
