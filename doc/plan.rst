Plan of the dateline VC ingress port
====================================

``torus_ingress`` is one ingress port of an eight-port 3D-torus switch. It
takes one 256-bit flit per cycle from the link layer below it, buffers it in
one of eight virtual channels, decodes the head flit, allocates an output VC
and downstream credit, and hands the flit to the crossbar above it. Every port
of the switch uses the same block, told apart by its configuration.

The block is implemented flat in ASAP7 with twelve ``fakeregfile_128x64``
macros. Two revisions are built from one frozen RTL. The base revision is
closed at 1.03125 GHz (0.969697 ns), and the ECO revision carries the same
database to 1.0625 GHz (0.941176 ns) by timing ECO rounds. The top module and
the sign-off level are both named ``torus_ingress``. There is no hardened
partition, because every slice of the datapath takes its controls from the
control column in every cycle, and a partition boundary would add a register
stage to each of them.

What is seen at the ports and registers is specified in the interface
specification, and this plan does not repeat it. Read that document for the
behaviour of requests, grants, credits, resets and errors.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Function
   * - Link receive
     - ``link_rx``
     - Input register, sideband and sequence checks, upstream credit return
       with the per-VC pending counters of discarded flits
   * - Route decode
     - ``route_decode``
     - Dimension-order lookahead for the next switch and the dateline class
       of the output VC, in stage D only
   * - Flit buffer
     - ``flit_buffer``
     - Eight 48-entry rings in three banks of four SRAMs, ring pointers, head
       and tail flags and the lookahead of each slot, SRAM control
   * - SRAM wrapper
     - ``sram_1r1w_128x64``
     - One ``fakeregfile_128x64`` with its write mask tied high
   * - Head staging
     - ``head_staging``
     - ``STAGE_DEPTH`` flits per VC in flops, written by bypass or refill and
       popped by the pick
   * - VC and credit allocator
     - ``vc_allocator``
     - Broadcast registers, request slots, ownership state, 64 VC and 8 port
       credit counters, round-robin pick
   * - Crossbar transmit
     - ``xbar_tx``
     - Output register and sideband
   * - AXI4-Lite slave
     - ``axi_lite_slave``
     - Protocol on ``clk_axi`` and the handshake to the register file
   * - Register file
     - ``csr_block``
     - Configuration, lock and per-VC counters on ``clk_core``
   * - Clock gate
     - ``clock_gate``
     - ``ICGx1`` wrapper with a test enable

Pipeline
--------

The block is split into a control column and four data slices. The control
column holds the sideband of every flit (valid, head, tail, route), the ring
pointers and flags, the route decoder, the allocator and the pick. Each slice
holds 64 bits of every flit: its input and output registers, its write
register, its staging entries and its three SRAMs. The column decides, and
the slices follow one cycle later from registers of their own. No wire of the
pick's loop leaves the column.

.. list-table:: Stages of a flit
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Control column
     - Each slice
   * - I
     - Sideband registered at the south pins, with no logic ahead of the
       registers
     - Data registered at the south pins
   * - D
     - Sequence and credit checks, head decode, bypass or ring. The staging
       tag or the ring flags are written at the end of the stage.
     - Data into the write register, with the lookahead of a head rewritten
       in slice 0
   * - W
     - Eligibility of the new front computed from registered state
     - Write register into a staging entry or into a ring slot
   * - A
     - Pick among the eligible input VCs. The pick is registered, one copy
       in the column with the picked flit's sideband and one copy in each
       slice.
     -
   * - X
     - Sideband, credit return and downstream counters from the registered
       pick
     - Output multiplexer from the slice's copy of the pick into the output
       register, and the staging entries shift
   * - O
     - Sideband at the north pins
     - Data at the north pins

The slices' staging therefore holds what the column's staging tags held one
cycle earlier. A write into staging names its VC and the entry index that the
column's count gave before this cycle's pick, and each slice turns that into
entry enables with its own copy of the pick. Every signal that crosses from
the column into a slice (pick, staging write, SRAM write and read address and
enables) comes from a register in the slice, placed beside the logic that it
drives, so each slice has a whole cycle of its own.

The loop
   The pick reads only registers in the control column and writes only
   state of the eight input VCs there. Each input VC has a set of
   eligibility flags that are registered at the end of the cycle ahead of
   the pick: its front's valid, head, tail and turn-back marks, the route,
   and whether the VC credit and the port credit of that route are at least
   1 and at least 2. Each flag is formed for the front with and without a
   pop, and the VC's own pick selects between the two. A head's flags also
   say whether its output VC is owned, idle and not due for release. Every
   flag is formed from the next value of its counter or state, so it
   includes everything up to the registered pick. The column's staging tags
   take no clock gate, because they pop on the pick, and hold their value
   through a multiplexer.

The registered pick
   The 64 VC credit counters, the 8 port credit counters, the ownership
   state and the packet counts of the 64 output VCs are updated from the
   registered pick, one cycle after the pick. The flags of the cycle after
   a pick therefore do not yet include it. A pick whose output VC (or
   output port) equals that of the registered pick needs the flag for at
   least 2, and otherwise the flag for at least 1. Each output VC has at
   most one holder, so for a body flit the comparison reduces to whether
   its own VC was picked last. A head does not take an owned output VC
   that the registered pick names, because the state that marks it held is
   written only at the end of that cycle. For the same reason the
   standalone release never gives up the output VC that the registered pick
   names. The release reads whether the row limit is reached from a register
   loaded with the same term as the pick's flag, so a written ``ROWLIM``
   reaches the pick and the release in the same cycle, and an output VC is
   never released and taken at once. The one exception to the head rule is a take-over:
   when the registered pick is a tail that kept its output VC (release low),
   a front head on that output VC may take it in the next cycle, with the
   flag for at least 2 VC credits, so back-to-back packets on one output VC
   lose no cycle.

Grant in the pick cycle
   A head that waits for a grant is eligible in the cycle in which the
   broadcast register shows the grant. Its input VC selects the busy and
   owner bits of its output VC from the broadcast registers, which stand
   beside their pins above the column. The term counts only while the
   head's request slot is up and the block's registered state shows the
   output VC neither owned nor being given up, so a stale broadcast after a
   release or a core reset grants nothing. This is the only term of the
   pick that is not a registered flag, and it keeps the head latency within
   the requirement. The pick's wire to the four slice copies of the pick is
   the one part of the pick cycle that leaves the column. It has what is
   left of the cycle after the pick for at most 130 um.

Refill
   The column chooses one refill per cycle from its own registers (R) and
   registers the read row and the bank enables in each slice. The SRAMs
   sample them at the end of the next cycle (M), and the data is written
   into staging at the end of the cycle after (F). The column counts the
   flit as staged from the end of M, with its tag taken from the ring
   flags, so that its slices' staging follows one cycle later as for a
   bypass. The flags registered at the end of M already include the
   refilled flit, formed from the M registers, so it can be picked in the
   cycle after M. A VC is refilled while its staged flits plus its refill in
   flight are fewer than ``STAGE_DEPTH``. The read port serves the VC with
   the fewest such flits among those whose ring holds a flit; a tie goes to
   the VC of the registered pick, then to the lowest VC number.

Ring lookahead
   The route of a refilled head must be known when its tag is written, a
   cycle before its data leaves the SRAM. The column therefore keeps the
   3-bit lookahead of each ring slot beside the head and tail flags
   (384 x 3 flops), and the head's data is written to the ring with its
   lookahead already rewritten in D. The column also keeps the dateline bit
   decided in D for each slot (384 flops), since ``COORD`` and ``SIZE`` may
   be written while the head waits in its ring. The output VC of a refilled
   head takes its class from the input VC and its dateline bit from that
   copy. Its turn-back is formed from the stored lookahead, which needs no
   copy, because the port number is locked before any head is decoded. A
   head written to its ring while ``ENABLE`` is low carries a raw mark in
   its slot and is decoded as it lands. The column forms its output VC at
   the end of M from the stored lookahead and the routing copies of M. The
   SRAM read leaves no time for a decoder in F, so slice 0 registers the
   header as it lands and decodes it in the next cycle, from its own copies
   of the routing registers held two cycles behind the column's. The result
   replaces the lookahead of the entry that holds the head, or goes to the
   output register if the head is sent in that cycle. The head therefore
   keeps one route while it waits in staging, whatever is written
   meanwhile.

Bypass
   A flit bypasses into staging when its ring is empty, no refill of its
   VC is in flight, and its staging holds fewer than ``STAGE_DEPTH`` flits
   without this cycle's pick. Otherwise it is written into its ring. The
   write register feeds both, so the SRAM write enables and row also come
   from registers in the slices. A bypass and a refill of two different VCs
   can reach the slices' staging in one cycle, so each slice has two
   registered write descriptors.

Ports at the pins
   Every input is registered beside its pin before any logic, and every
   output leaves a register beside its pin. The link sideband and data are
   registered at the south pins, and the broadcasts at the north pins above
   the column. The broadcasts are compared with the port number after their
   registers.

Configuration
   The column reads every configuration field from copies of its own,
   registered beside the logic that reads them. Each copy is loaded from the
   register file's next-state value and reset with it, so it holds the
   register's value in every cycle, and the register file in the east end
   drives no path of the column. The port number beside the decoder is kept
   one-hot, so the turn-back check is a select by the lookahead. Routing
   registers can be written only while ``ENABLE`` is low, and a testbench
   assertion checks that no head is decoded in the cycle after a write of a
   routing register.

Core reset
   ``rst_core_n`` is registered at the east end beside its pin and reaches
   the valid and state registers through a tree of registers. Data registers
   (staging entries, write, input and output data) take no reset.

The Murphi pipeline model contains exactly these stalls, bypasses and
forwarding terms:

* a flit bypasses in D only with an empty ring, no refill in flight and a
  staging count below ``STAGE_DEPTH`` before the pick, and otherwise goes to
  its ring;
* one refill is chosen in R from the column's registers, counted staged at
  the end of M and pickable in the next cycle, with the tie to the VC of the
  registered pick;
* a flit is popped from the column's staging at the end of the pick and from
  the slices' staging at the end of X, and a bypass and a refill can write
  the slices in one cycle;
* the flags are formed for the front with and without a pop, from the next
  value of each counter, and a pick on the output VC or port of the
  registered pick needs the flag for at least 2;
* a head does not take an owned output VC that the registered pick names,
  except by take-over after a kept tail;
* the standalone release never gives up the output VC that the registered
  pick names;
* a waiting head's grant term is read from the broadcast registers in the
  pick cycle.

The core reset reaches every valid and state register, the slices' control
copies included, through a tree of registers of equal depth, so all of them
enter and leave reset at one edge. The interface specification gives the
edges at the pins (Resets) and what the outputs do while this port is down
and after it (What the outputs must do).

Throughput
   A pick of VC v at cycle t lets the column choose a refill of v at t+1,
   which is counted as staged at the end of t+2 and can be picked at t+3.
   One VC therefore needs three staged flits to cover the three cycles
   between a pick and the pick of the flit that refills it, so
   ``STAGE_DEPTH`` is 3. At 2 one VC moves two flits every three cycles.

.. list-table:: Rate at the north pins
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO
   * - One 256-bit flit per cycle
     - 264 Gb/s
     - 272 Gb/s
   * - Testbench goal, 0.99 flit per cycle
     - 261 Gb/s
     - 269 Gb/s
   * - Payload of two lanes
     - about 200 Gb/s
     - about 200 Gb/s

The core clock follows the lane rate, so one flit per cycle carries the
payload of two lanes with about 36% to spare in both revisions (264 Gb/s
against 194 Gb/s in the base, 272 Gb/s against 200 Gb/s in the ECO).

Head latency
   The requirement is six cycles from the south pins to the north pins for a
   head that enters an empty VC with credit. The table counts clock edges
   from the cycle in which the head is at the south pins. It assumes an
   output that grants one cycle after it sees the request, which is the
   earliest grant that the interface specification allows.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Output VC not owned by this block
     - Output VC owned by this block and idle
   * - 0
     - Head at the south pins (I)
     - Head at the south pins (I)
   * - 1
     - Decoded, bypassed, request slot loaded (D)
     - Decoded, bypassed (D)
   * - 2
     - Request at the north pins (W)
     - Flags formed from the registered tag (W)
   * - 3
     - Grant broadcast at the pins and registered
     - Picked (A)
   * - 4
     - Picked with the grant (A)
     - Output multiplexer (X)
   * - 5
     - Output multiplexer (X)
     - At the north pins (O)
   * - 6
     - At the north pins (O)
     -

A head that needs a grant reaches the north pins in 6 cycles, which is the
requirement. The registered pick takes the one cycle that was left. A head
whose output VC the block already owns and keeps idle skips the request and
the grant and arrives in 5. Both counts assume that no other input VC can be
picked meanwhile; other traffic adds the cycles in which the round-robin
serves it.

Credits and allocation
----------------------

The upstream credit model is the one in the interface specification. Each VC
advertises exactly its ring's 48 entries, and head staging adds no credit, so
no ring can overflow.

Buffer size
   The buffer holds 8 VCs x 48 flits = 384 flits of 256 bits. That is exactly
   three banks of 128 rows, with four 64-bit SRAMs side by side in each bank,
   so twelve 128x64 macros. Ring slot s of VC v lives in bank s/16 at row
   {v, s[3:0]}. Each SRAM takes at most one write and one read per cycle, and
   the rings never need more.

VC credit counters
   The allocator keeps 64 counters of 6 bits, one per output VC, which hold
   the downstream depth of 48 with room to spare. One VC streams at full rate
   while its downstream credit loop is shorter than 48 cycles.

Port credit counters
   Each output holds a crosspoint buffer for each input port, and the
   allocator keeps one 4-bit counter per output for its own crosspoint buffer
   there. The depth after reset is 8. The table follows one port credit
   around its loop, from the pick that spends it to the first pick that can
   use it again.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Event
   * - 0
     - Pick (A). The registered pick names output o.
   * - 1
     - Output multiplexer (X). The counter of output o decrements at the end
       of the cycle.
   * - 2
     - The flit is in the output register at the north pins.
   * - 3
     - The flit is in output o's crosspoint buffer and leaves it at the
       earliest.
   * - 4
     - Output o's port credit broadcast is at the north pins and is
       registered.
   * - 5
     - The return is compared with the port number, the counter increments
       and its flags are registered at the end of the cycle.
   * - 6
     - A pick can spend the credit.

The round trip is 6 cycles, so six credits keep one output busy with this
port's flits every cycle. A depth of 8 leaves 2 cycles for an output that
serves other ports before this one. A smaller depth can be configured, and
below 6 the port's rate into one output drops to depth/6 flits per cycle.

Ownership
   Ownership of an output VC belongs to the block, not to one input VC. The
   allocator keeps, for each of the 64 output VCs, whether the block owns it,
   which input VC holds it, whether it is being released, and the packets
   sent on it while another port wants it. The rules for requests, grants,
   keeping and release are in the interface specification. A head requests
   or takes an output VC only while it is the front flit of its staging,
   because a head that took an output VC from behind a blocked tail can close
   a cycle of waiting VCs across the torus.

Memories
--------

The macro is ``fakeregfile_128x64`` (8.36 x 33.6 um), reached only through
``sram_1r1w_128x64``. Its pins sit on one long edge, on M4. The kit's
behavioural model of this macro has the wrong ports, so the project writes
its own model with the LEF's pins and names it as the macro's model in the
sign-off configuration. The macro's Liberty is typical only. Its timing
therefore carries a 10% derate each way, scaled by the kit's clock-to-Q ratio
to TT at the fast and slow corners (0.71 early at FF, 1.48 late at SS), and
every figure that rests on it is an estimate, in this plan and in every run
record. Its setup and hold checks are taken from the typical view unscaled.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Base
     - ECO
     - Scan shift
   * - ``clk_core``
     - 0.969697 ns
     - 0.941176 ns
     - 10 ns
   * - ``clk_axi``
     - 1.939394 ns
     - 1.882353 ns
     - 10 ns

Both clocks come from one root with their rising edges aligned, and
``clk_axi`` runs at half the core rate. The SDC times them together and the
sign-off configuration lists them as related clocks. A path between them is
timed over one core period, which needs no exception. The AXI port is timed on
``clk_axi``, its own clock at the boundary. There is no asynchronous input.

The two trees are balanced against each other, so that their mean arrivals
agree within 30 ps after the tree is built. ``clk_core`` spans the strip while
``clk_axi`` serves only the east end, so without this balance the hold repair
between them would cost hundreds of picoseconds of buffers. The flow checks
the balance after clock tree synthesis.

Clock tree
   The tree is built from ``BUFx12``, ``BUFx8`` and ``BUFx4`` in LVT, sized for
   M5 wires (19 ohm/um) rather than the platform's 51 ohm/um estimate. The
   SRAM clock pins leave the clock net before the tree is built, so that the
   tree builder does not give them a macro tree of their own, and each SRAM
   then joins the nearest leaf of the ungated ``clk_core`` tree. The tree
   builder hangs the clock gates on a tree of their own and balances it
   against the register tree with delay buffers of its own estimate; each of
   those buffers under which every gated register group would still end near
   the ungated mean is taken out again, measured with the timer from the
   leaves up (``flow/cts_delay_trim.tcl``). The gates can then arrive ahead of
   the ungated registers, and a chain of ``BUFx4`` at a gate's clock pin moves
   its registers back to the ungated mean, which also gives the gate's enable
   more time. A tree buffer that feeds late registers through a slow input
   gets a ``BUFx16f`` driver (``flow/cts_upsize.tcl``). Last, a chain of
   ``BUFx4`` ahead of the ``clk_axi`` root brings its mean arrival near the
   ``clk_core`` mean, sized on the root's arrival and finished on the two
   clocks' means at both corners.

Hold repair
   Hold is repaired after the tree and again at global route, at both corners
   with a 15 ps margin. Nearly every failing endpoint is a scan input. A hop
   between two flops on one leaf net of the tree shares its whole clock path
   and holds about 21 ps at FF, but a hop between leaf nets carries the 5%
   derate of the part of the tree that the two do not share. The chains are
   therefore stitched again after the tree (``flow/scan_restitch.tcl``): flops
   are exchanged between chains of one clock so that each leaf net sits in
   fewer chains, and short stretches are moved along each chain, priced at
   the hold cells that each hop would need from the timer's own arrivals plus
   0.25 per um of scan wire. On run 12's tree database this cut the hold
   repair from 5,937 HB cells in 73 minutes to 3,242 in 33 minutes, for 27%
   more scan wire. The HB delay cells, which the platform bars with every
   ``*xp*`` cell, are freed for that repair only (from 0828512).

A clock gate's clock pin arrives well before the registers behind it, by the
depth of the gated subtree, and its setup time is about 80 ps at the slow
corner. No gate enable may therefore depend on the pick. Each staging entry's
gate is opened from the slice's own registers (its copy of the pick and of
the staging write), and the entry holds its value when no load comes. The counter gates take a clear that was decoded
when the AXI request was registered.

Both resets are synchronous and active low, each in its own domain. Interior
logic sees the core reset through a pipelined tree, and ``link_ready`` and
``xbar_port_up`` rise only after its last stage. Clock gates pass the clock
while their domain's reset is asserted, so every gated flop sees its
synchronous reset. The exact edges and what each reset clears are given in
the interface specification.

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en``
held at 1). The scan flop ``SDFHx1`` has only QN and no reset, so every flop
is reset synchronously and the chains invert. The clock gates are one per
staging entry, one per counter and one per configuration group, with
``scan_en`` on the test enable.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 16, stitched by location after placement and again by clock arrival
       after the tree, each starting and ending at the east end
   * - On ``clk_core``
     - 15 chains of 583 or 584 flops (8,757 flops of 3dec5db)
   * - On ``clk_axi``
     - 1 chain of 82 flops
   * - Load at 100 MHz
     - about 5.8 us (584 shift cycles of 10 ns)

Size
----

The requirement plans about 48,000 cells. The estimate below comes to 51,000,
which is 6% over and within the accuracy of a count before synthesis. Flop
counts follow from the storage that each part holds. ``STAGE_DEPTH`` moves
the size most, and the first synthesis decided between 2 and 3 (below).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Part
     - Cells
     - Flops
     - Area (um²)
   * - Head staging, 16 entries of 262 bits with their multiplexers
     - 16,000
     - 4,192
     - 2,561
   * - Flit buffer control, ring flags, SRAM paths
     - 5,500
     - 950
     - 744
   * - Link receive, route decode, crossbar transmit
     - 4,000
     - 600
     - 516
   * - VC and credit allocator
     - 7,000
     - 1,300
     - 972
   * - Register file, per-VC counters, AXI slave
     - 9,000
     - 1,350
     - 1,161
   * - Clock tree, repair and hold buffers
     - 9,500
     - 0
     - 831
   * - Total
     - 51,000
     - 8,392
     - 6,786

The area column is an estimate from ASAP7 cell sizes. A flop is taken as
``SDFHx1`` (1.35 x 0.27 um = 0.3645 um²), because every flop becomes a scan
flop. Any other cell is taken as six poly pitches wide (0.324 x 0.27 um =
0.0875 um²), about the mean of the inverters, NAND gates, AOI cells and
buffers that dominate the logic.

The clock tree, repair and hold buffer line covers about 7,400 cells of tree,
hold buffers on the SRAM inputs and scan hold fixing, plus room for setup
repair.

The first syntheses decided ``STAGE_DEPTH`` for the first pipeline. The
table gives the counts, from Yosys with ABC at 941 ps on the LVT cells
(before the flow's buffering), and from the flow.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Count
     - ``STAGE_DEPTH`` 2
     - ``STAGE_DEPTH`` 3
   * - Yosys, one clock gate per staging VC (first RTL)
     - 48,400
     - about 58,000
   * - Yosys, one clock gate per staging entry (a3e64f0)
     - 38,722
     - 47,534
   * - Flow synthesis of 3dec5db
     - 49,688
     -
   * - Placed cells of 3dec5db, without taps
     - 54,771
     -

The restructured pipeline (40e0e3b) needs depth 3 for one flit per cycle on
one VC (see Pipeline), and its flow synthesis gives the counts below. The
one-cycle loop now reads registered flags and replicated controls instead of
the pick's fan-out, and that costs cells: the allocator's flags formed with
and without a pop, the ring's per-slot route (384 x 6 flops), the write
register, the raw port registers and four copies of every slice control.

.. list-table:: Flow synthesis of the restructured RTL
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - ``STAGE_DEPTH`` 2
     - ``STAGE_DEPTH`` 3
   * - Cells
     - 71,961
     - 82,520
   * - Flops
     - 10,739
     - 12,843
   * - Clock gates
     - 104
     - 136
   * - Cell area
     - 12,086 um²
     - 13,477 um²
   * - One VC, flits per cycle (testbench)
     - 0.667
     - 1.000

The frozen RTL (5e91922) adds the column's configuration copies and the
per-port copies that closed placement: 84,408 cells, 13,174 flops and
13,778 um² at depth 3.

Depth 3 is taken. The synthesized count of 40e0e3b is 72% over the requirement's
estimate of about 48,000 and stays under the limit of 96,000 cells. Of the
flops, 7,117 are in the four slices (6,144 of them staging data), about
4,300 in the control column and 1,400 in the register file and AXI slave.
The per-slice copies survive synthesis as separate flops (205 in all,
``(* keep *)`` on their ``always_ff`` blocks).

Floorplan
---------

Outline
   The outline is fixed from the restructured netlist. The flow takes the
   starting utilization as the area of cells and SRAMs over the core area,
   after the floorplan stage has removed the synthesis buffers and swapped
   every flop for a scan flop, and the floorplan check holds it at 46 +- 2%
   on each new netlist. The requirement asks for a strip about five times
   as long as it is tall. The core starts 1.08 um (four rows) inside the die
   on every side.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Value
   * - SRAM area
     - 12 x 8.36 x 33.6 = 12 x 280.9 = 3,371 um²
   * - Standard-cell area of 40e0e3b at the floorplan, scan flops in
     - 11,146 um²
   * - Core area
     - (3,371 + 11,146) / 0.46 = 14,517 / 0.46 = 31,559 um²
   * - Height at an aspect of 5
     - (31,559 / 5)^0.5 = 79.4 um, rounded to 294 rows of 0.27 um = 79.38 um
   * - Width
     - 31,559 / 79.38 = 397.57 um, rounded to 7,363 sites of 0.054 um = 397.60 um (aspect 5.01)
   * - Die
     - 399.76 x 81.54 um, core from (1.08, 1.08) to (398.68, 80.46)
   * - Frozen RTL (5e91922) in this outline
     - 11,470 um² of cells at the floorplan, starting utilization 47.0% (run 15)
   * - Earlier outlines (old pipeline)
     - 343.44 x 70.2 um up to run 09, 370.44 x 70.2 um for runs 10 to 12

The frozen RTL came out 2.2% larger than 40e0e3b, from the configuration
copies and the per-port copies that closed placement. Its 47.0% lies inside
the floorplan check's band, so the outline was not derived a second time.

RTL freeze
   The RTL is frozen at 5e91922. Its placement meets the freeze goal of
   -48 ps at 969.7 ps with -0.0 ps (one endpoint), and reads -28.5 ps on 34
   endpoints at the ECO period of 941.2 ps (run 15). From 5e91922 on, an RTL
   change needs a reason from a report, a review or a failing test.

Arrangement
   The datapath is bit-sliced into four slices of 64 bits. Each slice holds
   its three SRAMs (one per bank) in the middle band, its bits of the input
   register near the south edge, its bits of the output register and its
   staging flops around the SRAM pins. The control column (route decode,
   allocator, ring pointers and broadcast registers) stands in the middle of
   the four slices, so that no wire of the one-cycle loop runs farther than
   half of them. From west to east the strip holds slice 1, slice 0, the
   control column, slice 2, slice 3 and the east end, so slice 0, which
   carries the header, is next to the control column. The register file and
   the AXI slave are fenced into the east end.

The four slices share the core that the control column and the east end
leave. The columns are not fences. They place the SRAMs and the pins, and the
placer is free to put logic anywhere outside the east fence. The control
column holds about a third of the restructured design's flops (about 4,300
of 12,843 in 40e0e3b: the ring flags and routes, the staging tags, the
allocator and its flags), so it is 100 um wide, where the old pipeline had
70 um. The table gives the x ranges of the outline.

.. list-table:: Columns along the strip
   :header-rows: 1
   :widths: 30 20 50

   * - Column
     - Width
     - x (um)
   * - Slice 1, slice 0
     - 64.4 um each
     - 1.08 to 129.88
   * - Control
     - 100 um
     - 129.88 to 229.88
   * - Slice 2, slice 3
     - 64.4 um each
     - 229.88 to 358.68
   * - East end
     - 40 um
     - 358.68 to 398.68

Placement spreads the control column's logic over about 150 um (runs 13 to
15), into the pin channels of slices 0 and 2.

East fence
   The register file and the AXI slave (instances named ``u_csr.*`` and
   ``u_axi.*``) are placed in an exclusive region over the east end, from
   x = 358.67 to 395.39 um over the full core height (6,182 cells, 993 um², 34% of
   it, on 5e91922). Without it, placement
   put 90% of the register file into slices 2 and 3, beside the allocator.
   Flat synthesis keeps only register and clock gate names, so the fence
   also takes every logic cell whose loads all lie in the fence or on AXI
   ports. Logic that also feeds the rest of the block stays outside, so the
   configuration outputs and the event registers' inputs are placed freely.
   The region stops 3.24 um short of the core's east edge, because the port
   buffers that global placement adds join no group and must fit next to
   their pins. Port and repair buffers that are left inside the fence join
   it before detailed placement, so the legalizer does not push them out.
   Both edges lie on the site grid. On 4b3c9e1 the fence holds 6,479 cells
   and 1,000 um², 40% of its 2,498 um².

   The allocator is not fenced. A fence of 44 um in the middle of the
   control column pushed the staging and ring logic of the pick loop out of
   the column and made the worst path 237 ps longer.

Macros
   The SRAMs are placed in R0 or MY only, MY west of the control column and
   R0 east of it, so that every pin edge faces the column. Bank 0 is nearest
   the column. Each SRAM stands at the far side of its third of the slice,
   so its pin edge faces the rest of the third as a channel of
   57.82 / 3 - 8.36 = 10.9 um. The SRAM origins are snapped to the 0.432 um
   grid, so the channels come out between 10.6 and 11.1 um, against the 10 um
   minimum that the floorplan check enforces. The SRAM band is centred on a 4.32 um grid, from y = 18.36
   to 51.96 um, which leaves 17.28 um to the south and 17.16 um to the north
   of it. Rows stop 1.08 um to the side of each SRAM and 0.54 um above and
   below it.

   Each SRAM has about 80 inputs that need hold repair (write data, both
   addresses and the enables). Five buffers on each come to 400 buffers a
   macro. At ``HB1xp67`` size (0.216 x 0.27 um) they take 23 um², which is
   6% of the 10.9 x 33.6 = 366 um² channel.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Pins
     - Layer
     - Placement
   * - South
     - 267
     - M5
     - Flits in and credits out. Data pins sit below their own slices in
       bit order, 0.87 um apart, and the 11 sideband and credit pins are
       spread under the control column.
   * - North
     - 714
     - M5
     - Flits out above their own slices in bit order, 0.87 um apart. The
       458 sideband, request, release and broadcast pins are spread over
       the control column, 68 / 458 = 0.148 um apart.
   * - East
     - 149
     - M4
     - AXI4-Lite, clocks, resets and scan, south to north, 0.443 um apart.
   * - West
     - 0
     -
     - No pins.

Each group is spread evenly over its column, 1 um in from the column's
edges. Pins must stand at least 0.096 um (two M5 tracks) apart, and the flow
stops if a column cannot give that. North and south pin shapes are
0.024 x 0.192 um on M5, east pin shapes 0.192 x 0.024 um on M4.

Signals route on M2 to M7 and nothing above, clocks on M4 to M7. Global
routing assigns layers by resistance (``global_route -resistance_aware``,
from 2ed8091): with the stock assignment most wire stayed on the thin M2 and
M3, and on run 10's tree database the global-route parasitics read -264.5 ps
of setup with it against -385.3 ps without (run 11).

Taps
   A ``TAPCELL_ASAP7_75t_L`` is placed every 25 um in alternate rows, and one
   at each end of every row, beside the SRAMs too.

Power grid as built
   The grid is built at the floorplan, before placement, with the widths and
   pitches below. Each strap layer carries VDD and VSS side by side.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch of a pair
     - Notes
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails on the row edges
   * - M5
     - 0.12 um
     - 5.4 um
     - 0.072 um between VDD and VSS
   * - M6
     - 0.288 um
     - 5.4 um
     - 0.096 um between VDD and VSS
   * - M7
     - 0.544 um
     - 10.8 um
     - Carry the ``VDD`` and ``VSS`` pins. V6 cuts are spaced 0.08 um
       apart, because the default via arrays break the 45 nm cut spacing.
   * - M5 over each SRAM
     - 0.12 um
     - 2.4 um
     - Join the SRAM's M4 supply rails to the M6 straps, 1 um halo

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Rails along the standard-cell rows
   * - M5, M6
     - Straps over the whole core
   * - M7
     - Straps that carry the ``VDD`` and ``VSS`` pins, so that the chip joins
       them from M8 across the whole block
   * - Over each SRAM
     - A macro grid that joins the SRAM's M4 supply pins to the straps above

The static IR drop on each rail is at most 3%, which is 21 mV of the 0.7 V
typical supply. The check is fed at the chip's M8 strap pitch, given as power
sources on the M7 straps, because a check fed at every pin would hide the drop
along the straps between the chip's contacts. Each SRAM is taken at 2.0 mW,
so the twelve macros draw 24 mW, about 34 mA from each rail. The cells' power
comes from the sustained workload's activity. The limit of 3% is this
block's share, because the chip's own drop down to the M7 pins adds to it.

Budgets
-------

Every port lands on or leaves from a flop next to its pin. The external delay
is a fixed fraction of the period in both revisions, counted from the clock's
mean arrival at the registers. The internal budget is what remains of the
period after the external delay and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Path
     - Base ext.
     - Base int.
     - ECO ext.
     - ECO int.
     - Fraction
   * - Link flits in
     - 436 ps
     - 503 ps
     - 424 ps
     - 488 ps
     - 45%
   * - Credits and ``link_ready`` out
     - 388 ps
     - 552 ps
     - 376 ps
     - 535 ps
     - 40%
   * - Crossbar flits, requests and releases out
     - 485 ps
     - 455 ps
     - 471 ps
     - 441 ps
     - 50%
   * - Broadcasts in
     - 533 ps
     - 406 ps
     - 518 ps
     - 394 ps
     - 55%
   * - AXI4-Lite and ``rst_axi_n``, of ``clk_axi``
     - 970 ps
     - 940 ps
     - 941 ps
     - 911 ps
     - 50%
   * - ``rst_core_n`` and scan ports
     - 485 ps
     - 455 ps
     - 471 ps
     - 441 ps
     - 50%

Setup is checked at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold at SS and FF. Uncertainty is 30 ps for setup and 8 ps for hold. The port
registers must arrive within 5% of the period of the clock's mean arrival
(48 ps base, 47 ps ECO), so the tree is built to about 30 ps of skew.

The critical paths are expected from the pick to the refill address at the
farthest SRAM, from the pick to the output multiplexers, and around the credit
counters. RTL and floorplan aim at zero slack at the ECO period after
placement.

.. list-table:: Margins kept for the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base flow
     - ECO
   * - Setup repair margin
     - 30 ps, against a period step of 969.7 - 941.2 = 28.5 ps
     - 0
   * - SLVT share (limit 32%)
     - at most 28% of the routed cells
     - up to 32%
   * - Instances touched
     -
     - at most 4% of the instances of the base routed database

No timing exception is planned. Any exception that is added carries its
reason in the SDC, and a false or multicycle path inside one clock also needs
a proof or a testbench assertion.

Verification
------------

The credit and ownership protocol is model-checked in Murphi before the
allocator RTL is written, at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Contents
   * - Messages
     - Two input VCs, two requesting ports, one output VC, two VC credits,
       crosspoint credits, the release flag, the standalone release, the
       wanted signal and a port going down. A message that a state does not
       expect is an error.
   * - Pipeline
     - Staging, ring, refill in flight and counter update, cycle by cycle,
       with only the stalls and bypasses listed under Pipeline.

Both check ownership, data, order and deadlock. ``make model`` runs them
outside CI with ``rumur``, compiling its C with ``-O2 -mcx16``. A model that
runs past five minutes is cut down, and the interface specification says what
it leaves out. Each counterexample becomes a testbench case.

The reference model is a SystemVerilog model of the interface specification.
The self-checking testbench is written from the specification alone,
independently of the RTL. Its model of the switch's outputs checks every
obligation that the interface specification places on them.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Checks
   * - Sustained workload
     - Mixed traffic at full rate. Prints ``FIGURE in_flits_per_cycle`` and
       ``FIGURE out_flits_per_cycle`` (goal 0.99 each) and gives the
       activity for power.
   * - Same-class stream
     - Back-to-back packets on one output VC keep 0.99 flit per cycle.
   * - Head latency
     - Heads into an empty VC, with and without the output VC owned.
   * - Credits
     - VC and port credit exhaustion, configured depths, lock at ``ENABLE``.
   * - Contention
     - Several ports and input VCs on one output VC, and a head behind a
       stalled tail.
   * - Resets
     - Each reset alone in mid-traffic and with an AXI access in flight, an
       interrupted packet continued after the reset, and a transfer in the
       first cycle after each reset ends.
   * - Registers and errors
     - Every register and every protocol error case.

Own scripts cover what ``signoff`` does not measure. A scan shift simulation
runs through every chain. A short four-state simulation (Icarus) checks that
no control output is unknown after reset. A floorplan script holds the placed
design to its targets (utilization, keep-outs, pin sides, macro orientation,
chains and routing layers), and further scripts check the SLVT share, the
balance of the two trees and the ECO's touched instances. Flat timing across a
hierarchy does not apply, because the block is flat.

Sign-off
--------

The locked limits are ``signoff/torus_ingress.limits.toml``, and the base
configuration is ``signoff/torus_ingress.toml``. CI runs
``signoff run --only lock,design,bench`` with mutants, and coverage from RTL
freeze on. It also runs the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, then ``signoff run --early`` on the placed database and
the floorplan script. The CI run aims at 20 minutes.

``make signoff`` rebuilds both revisions from a clean checkout to GDS and runs
``signoff`` and the scripts above. It takes hours and runs outside CI. Until
every level gives SIGNOFF PASS, each miss stands in ``signoff/pending`` with
its figure.

Timing ECO
----------

The ECO starts from the base routed database once the netlist is frozen. The
frozen RTL and scripts stay as they are, so that ``make`` rebuilds that
database. The ECO is a script of rounds on it. A round resizes cells, swaps
their Vt, and adds or moves cells locally. Macros, pins and the clock tree stay
as they are, the logic stays equivalent to the frozen RTL, and the port
budgets keep their fractions of the period. Any RTL or test change is a patch
in ``eco/`` that ``make`` applies to a copy.

The first rounds swap threshold voltages only. A cell and its LVT, RVT and
SLVT twins share the footprint and the pin shapes (the kit's LEF differs only
in the implant layer), so a swap moves no wire and the base's extracted
parasitics stay exact for every round. The base places most cells in RVT
(66% of the cells after the tree of run 16, 8.6% SLVT), which leaves room for
the 28.5 ps step from 969.7 ps to 941.2 ps. A round takes the worst path to
every endpoint under the margin, swaps each of its combinational cells to
SLVT, and repeats until no endpoint fails. A hold miss at FF then gets cells
on its path slowed by one Vt step, the launching register included, where
their setup slack allows. Clock tree cells are never swapped. Cells that have
to be resized or added need an incremental detailed route of the whole block
(over an hour on run 12's database), so they are left to a later round if the
swaps fall short.

Each round is recorded in ``runs/`` with WNS, TNS, the worst hold slack and
the instances it touched. The total stays within 4% of the instances. The
denominator is the base routed database's instances without filler, decap and
tap cells, counted by ``make eco-touched``. The ECO configuration
``signoff/torus_ingress_eco.toml`` includes the same limits and adds its own
targets, a ``[frozen]`` table against the base routed database and the goal
on the core period.

Revision 1.1: wraparound enable
-------------------------------

Revision 1.1 lets the block serve a partly cabled torus. A register ``WRAP``
holds one bit for each dimension, and a dimension whose bit is 0 is a line of
nodes in which routing never takes the missing wraparound link. The interface
specification gives the rules (sections Dimensions without wraparound and
Registers). The reason for this RTL change after the freeze is that
specification change. The layout is closed, so the change is made as a
functional ECO on the routed 1.0625 GHz revision, which goes to tapeout as
revision 1.1.

The frozen RTL, testbench and flow scripts stay as released, so ``make`` still
rebuilds the base and the 1.0625 GHz revision. The RTL and testbench change is
``eco/wrap.patch``, which ``make wrap-source`` applies to a copy in
``build/wrap/src``, and ``design_wrap.json`` names the patched files. The RTL
change is the smallest that the function needs:

* ``csr_block`` holds ``WRAP`` in three flops without a clock gate, reset to
  1, writable while ``ENABLE`` is low, with its terms in the read multiplexer
  and the error answer.
* ``flit_buffer`` keeps a copy beside the decoders, loaded from the register
  file's next state as the other routing copies are. The ports that lead onto
  a missing link (six bits) and this port's own number are formed from the
  copies (``route_coord``, ``route_size_m1``, the new ``route_wrap`` and the
  one-hot ``port_select``), with no register of their own.
* Each ``route_decode`` (the one in D and slice 0's decoder of raw heads)
  picks the direction in a dimension without wraparound by a
  destination-above-node compare.
* A head whose lookahead names a missing link takes this port's own number in
  its two places of use, and the existing turn-back logic then drops it with
  its credits and counts it in ``ERR_TURNBACK``. In slice 0 the check sits
  ahead of the input register: the lookahead is replaced as it is registered
  from the pins, when the head pin is high and the next state of ``ENABLE``
  is high. In ``flit_buffer`` the check sits ahead of the ``flight_port``
  register in the same way: a raw head read from its ring with a lookahead
  onto a missing link loads this port's own number into ``flight_port``, so
  the landing's class logic is the released one. A head decoded in D was
  checked in slice 0 and keeps that outcome in its stored lookahead.

The replacement of the lookahead, rather than a new term in the turn-back
select, follows from the netlist. Synthesis merged the turn-back select into
the staging, request and flag logic of about 50 registers, so no net carries
it.

The checks sit ahead of registers because of timing. Run 25 placed them behind
the registers, between the lookahead and the released decoders, with the
missing ports formed from the copies. That added about 400 ps to paths that
had 10 to 80 ps to spare. The input register of slice 0 has 244 ps to spare on
its D pins, since the link inputs arrive at 45% of the period. A check ahead of
a register reads that register's inputs one cycle early, so it must read the
values that the copies will hold in the next cycle. The next state of
``ENABLE`` is read directly. The missing ports and the port number are formed
from the copies as they stand, and equal the next cycle's copies whenever that
next ``ENABLE`` is high: a routing register is written only while ``ENABLE``
is low, one request at a time, so one cycle cannot both change a copy and
raise ``ENABLE``. The refill check reads the same terms, and a refill is
issued only while ``ENABLE`` is high. The testbench checks the rule in every
cycle with a head in D, from the header at the pins, and at every landing,
from the lookahead stored in the ring (``make bench-wrap-check``).

Run 26 (the second structure) kept the missing ports and the port number in
registers beside the register file, 250 um from their readers, and a register
``flight_barred`` loaded after the refill select, with a gate on each
``flight_port`` output; it missed setup by 299 ps before its closing round.
The third structure forms both terms beside the copies and moves the refill
check ahead of ``flight_port``, so that no gate follows a released register on
the landing side.

Netlist change
~~~~~~~~~~~~~~

No tool computes a functional patch, and copying the changed registers' cones
from a fresh synthesis renames gates that did not change, which the touched
count takes as removed and added. The patch is therefore written as logic
beside the old netlist. ``eco/wrap_logic.v`` holds it as thirteen small modules
(the missing ports, the port number, the check at slice 0's input register,
the refill check of one ring, the join of a read signal left in two halves,
the select of the refill's terms, a last gate in front of a late net, the
direction terms of a decoder, the register file terms, the copy's next state,
the next state of slice 0's two copies, the one-hot VC and index of a write
into slice 0's staging entries, and the next direction bit of one entry),
which
``make wrap-logic`` maps with the flow's Liberty. ``eco/wrap_patch.py`` ties
each module pin to a net of the routed revision:

* a register's QN net, by the register's name;
* the net on a register's D pin before the patch, for the register file's next
  state, the pins of slice 0, the refill read, the result of the decoder in D,
  the read data and the error answer;
* nets that synthesis did not name (the decode-valid term, the pending mark
  and direction bit of slice 0's raw decoder, the decoders' compares and the
  rings' read ports), which ``eco/net_finder.py`` finds by function
  (targets written by ``eco/wrap_targets.py``). It gives every register output and
  input port random words, evaluates the netlist with the Liberty functions,
  and matches each target's words.

The netlist of the 1.0625 GHz revision also gives the patch most of its terms.
Each decoder already compares the destination with the next node in each
dimension; the finder locates its ``differs`` and ``below`` nets, so a
decoder's direction terms are a dozen gates that pick the first differing
dimension and, where it has no wraparound, take ``below`` as the direction.
The read ports of the rings (the head bit, the raw mark and the stored
lookahead at each VC's read slot) are found the same way. The finder looks
for each whole select and for its two halves below and above entry 32, and
the patch takes the whole select where synthesis left one, else joins the
halves with one OR gate (for the current netlist, VCs 3 and 7, whose last
level synthesis merged into the refill select). The compares of the raw
decoder are matched only where a raw head is pending, the one case in which
the patch reads them.

A late net passes one gate of the patch. The decoders' direction bits and the
three ``flight_port`` D pins are each ``b | (a & late)`` in one AO21x2 SLVT
cell, where ``late`` is the released decoder's result or the released refill
select. The raw decoder's merged bit takes over every load of the released
bit, and drives the direction bit of each of the 24 staging entries of slice
0 where the raw head is rewritten into it. Moving the loads alone is not
enough, since synthesis can form an entry's next state from the decoder's
compares without the released bit (15 of the 24 in run 30's netlist). The
entry's select has the RTL's priority: a bypass or refill load of the same
entry goes ahead of the rewrite, each named by its VC and by its index, one
higher when the VC pops. For ``flight_port``, ``a`` and ``b`` are formed for each VC from its
read port and selected by the one-hot refill pick (the D nets of
``in_flight`` outside a reset), so they arrive with ``late``. The modules on
these paths are mapped for speed in SLVT. An existing net that the patch reads
at more than one pin is tapped through one BUFx2 SLVT buffer beside its driver
(an inverter where only the other polarity exists), so that the released
logic sees one more pin and not the patch's wiring; the register file's own
registers are read directly.

The patch drives the D pins of 35 registers (the three lookahead bits of
slice 0's input register, the three ``flight_port`` bits, the direction bit of
the decoder in D, the direction bits of slice 0's 24 staging entries, three
read data bits and the error answer), moves the loads
of the raw decoder's direction bit, and adds twelve registers (``WRAP``, its
copy beside the decoders and slice 0's two copies) with the names that the
patched synthesis gives them. It also takes the flow's hold delay cells off
the three lookahead pins, since the check at slice 0's input register then
gives that path its delay; run 29 missed setup there by 29.5 ps, 125 ps of
it in two delay cells, with 68 to 77 ps of hold to spare at FF. Each new register stands beside an ungated neighbour of its
group, takes its master, clock net and scan enable, and joins its scan chain
right after it. No clock tree cell is added, removed, resized or moved.
``equiv`` against the patched synthesis proves the result.

``eco/wrap_eco.tcl`` adds the cells at the middle of the cells they connect (the
registers at their neighbours), legalizes them with every other cell locked, destroys the wires of the
touched nets, routes them with an incremental global route and a detailed
route, and fills again. It writes the patched database as the variant
``wrap_patch`` and the register inputs that the patch reaches. A closing
round (``make wrap``) extracts the patched database itself, swaps threshold
voltages on setup misses at 941.176 ps, slows hold misses with sign-off's zero
margin everywhere and the flow's 15 ps at the inputs that the patch reached,
and writes the variant ``wrap_round1``; a second round of the same script on
the same extraction (swaps move no wire), with the launching registers among
the cells it may swap, writes the variant ``wrap``, which
``signoff/torus_ingress_wrap.toml`` judges. Its ``[frozen]`` table keeps pins, pin order, outline and clock tree
against the 1.0625 GHz revision, with the six new registers excepted. The
project's checks count the touched instances against 1% of that revision's
(``make wrap-touched``), compare its clock tree cells (``make wrap-clock``)
and the macros (``make wrap-macros``), and the SLVT share (``make wrap-vt``).
