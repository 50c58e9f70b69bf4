Interface of the dateline VC ingress port
==========================================

``torus_ingress`` is one ingress port of an eight-port 3D-torus switch. It takes
one 256-bit flit per ``clk_core`` cycle from the link layer on its south edge,
buffers it by virtual channel, decodes head flits, allocates an output VC and
downstream credit, and sends the flit to the crossbar on its north edge. This
document states everything that is seen at its ports and registers. You can
verify the block from it alone.

Port numbers are 0 X+, 1 X-, 2 Y+, 3 Y-, 4 Z+, 5 Z-, 6 host 0 and 7 host 1. A
port number names the link on which a port sits, so a flit that arrives at the
ingress of port 0 comes from the X+ neighbour. A VC number is ``{class[1:0],
dateline}``: VC 5 is message class 2 in the upper dateline class. An output VC
(o, v) is VC v of output port o, and has the index ``8*o + v`` in the 64-bit
broadcast vectors.

The top level has one parameter, ``STAGE_DEPTH`` (flits of head staging per VC,
2 or 3, default 3). Nothing at the ports depends on it except throughput.

Ports
-----

Every output is driven from a flip-flop, and every input is captured in a
flip-flop, except the clocks and ``scan_en``. In a cycle in which
``xbar_flit_valid`` is low, every other ``xbar_flit_*`` output is 0. The
fields of a request slot, of ``xbar_release_*`` and of ``link_credit_vc``
keep their last value while their valid is low. Both rules have one
exception: from the first edge that samples ``rst_core_n`` low until
``link_ready`` rises again, these fields are unspecified.


.. list-table:: Link layer, south edge, ``clk_core``
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Meaning
   * - ``link_flit_valid``
     - in
     - A flit is presented this cycle. Taken only while ``link_ready`` is high.
   * - ``link_flit_vc[2:0]``
     - in
     - Input VC of the flit.
   * - ``link_flit_head``, ``link_flit_tail``
     - in
     - First and last flit of a packet. A one-flit packet has both.
   * - ``link_flit_data[255:0]``
     - in
     - Payload. A head carries its header in ``[15:0]``.
   * - ``link_credit_valid``
     - out
     - One credit is returned for ``link_credit_vc`` this cycle.
   * - ``link_credit_vc[2:0]``
     - out
     - VC of the returned credit.
   * - ``link_ready``
     - out
     - The core is out of reset and accepts flits.

.. list-table:: Crossbar, north edge, ``clk_core``
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Meaning
   * - ``xbar_flit_valid``
     - out
     - A flit is sent this cycle.
   * - ``xbar_flit_port[2:0]``, ``xbar_flit_vc[2:0]``
     - out
     - Output port and output VC of the flit.
   * - ``xbar_flit_head``, ``xbar_flit_tail``
     - out
     - As received.
   * - ``xbar_flit_release``
     - out
     - With a tail only: this block gives up the output VC after this flit.
   * - ``xbar_flit_data[255:0]``
     - out
     - Payload. A head's ``[15:13]`` is replaced by the lookahead port for the
       next switch; every other bit is as received.
   * - ``xbar_req_valid[7:0]``
     - out
     - Bit i: input VC i requests the output VC in its slot.
   * - ``xbar_req_port[23:0]``, ``xbar_req_vc[23:0]``
     - out
     - Slot i is ``[3*i+2:3*i]`` of each: the requested output port and VC.
   * - ``xbar_port_up``
     - out
     - The core is out of reset. Rises and falls with ``link_ready``.
   * - ``xbar_release_valid``
     - out
     - This block gives up an output VC that no packet of it holds.
   * - ``xbar_release_port[2:0]``, ``xbar_release_vc[2:0]``
     - out
     - The output VC given up.

.. list-table:: Output broadcasts, north edge, ``clk_core``
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Meaning
   * - ``bcast_credit_valid[7:0]``
     - in
     - Bit o: output o returns one VC credit this cycle.
   * - ``bcast_credit_vc[23:0]``
     - in
     - ``[3*o+2:3*o]``: the output VC of that credit.
   * - ``bcast_vc_busy[63:0]``
     - in
     - Bit ``8*o+v``: output VC (o, v) has an owner.
   * - ``bcast_vc_owner[191:0]``
     - in
     - ``[3*(8*o+v)+2:3*(8*o+v)]``: the port number of that owner.
   * - ``bcast_vc_wanted[63:0]``
     - in
     - Bit ``8*o+v``: a port other than the owner requests (o, v).
   * - ``bcast_port_credit_valid[7:0]``
     - in
     - Bit o: output o frees one slot of a crosspoint buffer this cycle.
   * - ``bcast_port_credit_port[23:0]``
     - in
     - ``[3*o+2:3*o]``: the input port whose crosspoint buffer it is.

.. list-table:: Clocks, resets, configuration and scan, east end
   :header-rows: 1
   :widths: 30 6 64

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``
     - in
     - Core clock, 0.969697 ns in the base revision and 0.941176 ns in the ECO
       revision.
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, exactly twice the core period, from the same root,
       rising edges aligned with every other core edge.
   * - ``rst_core_n``
     - in
     - Core reset, synchronous to ``clk_core``, active low.
   * - ``rst_axi_n``
     - in
     - AXI reset, synchronous to ``clk_axi``, active low.
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - AXI4-Lite slave on ``clk_axi``: ``axi_awvalid``, ``axi_awready``,
       ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
       ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
       ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
       ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``,
       ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``,
       ``axi_rresp[1:0]``. PROT is ignored.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains, 15 on ``clk_core`` and one on ``clk_axi``. The RTL
       ties ``scan_out`` low; the chains are stitched in the layout.

Header and routing
------------------

A head flit carries its header in ``data[15:0]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - ``[3:0]``
     - Destination x
   * - ``[7:4]``
     - Destination y
   * - ``[11:8]``
     - Destination z
   * - ``[12]``
     - Destination host port (0 selects port 6, 1 selects port 7)
   * - ``[15:13]``
     - Lookahead: the output port of this switch, chosen by the previous switch

The block sends each packet to the output port named by its lookahead. It
computes, for the switch at the far end of that port, the lookahead that the
next switch uses, and writes it into ``[15:13]`` of the head that it sends.
Routing is dimension order, X first, then Y, then Z, then the host port. With
sizes ``Sx``, ``Sy`` and ``Sz`` and this node at ``(cx, cy, cz)``:

1. If the lookahead names a host port, the packet leaves the torus here. The
   output VC is ``{class, 0}`` and ``[15:13]`` is sent unchanged.
2. Otherwise the lookahead names a torus port of dimension d and direction +
   (ports 0, 2, 4) or - (ports 1, 3, 5). The hop crosses the wraparound link
   when it goes + from coordinate ``S-1`` or - from coordinate 0.
3. The next node is this node moved one step along the hop, modulo the size.
4. At the next node, the first dimension in X, Y, Z order whose destination
   coordinate differs from the node's gives the next lookahead. In a
   dimension whose ``WRAP`` bit is 1, the direction is + when the distance in
   the + direction, ``(dest - node) mod S``, is at most half the size
   (``2*distance <= S``), and - otherwise, so an exact half goes +. In a
   dimension whose ``WRAP`` bit is 0, the direction is + when the destination
   coordinate is above the next node's and - when it is below. If all
   coordinates match, the next lookahead is the host port that ``[12]``
   selects.

The dateline bit of the output VC orders the channels that a packet can hold
on each ring of the torus, which is the deadlock avoidance of "Data routing in
multicore processors using dimension increment method", section 2.6. The
packet moves to the upper class when a hop crosses the wraparound link of its
dimension, and returns to the lower class when it turns into a new dimension.
The input dimension is that of this block's port (X for ports 0 and 1, Y for 2
and 3, Z for 4 and 5, none for host ports).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Output VC
   * - Host lookahead (ejection)
     - ``{class, 0}``
   * - Hop in the input dimension
     - ``{class, dateline_in | wrap}``
   * - Hop in another dimension, or from a host port
     - ``{class, wrap}``

The message class never changes. The block does not check that the
destination lies inside the torus. In a dimension whose ``WRAP`` bit is 1, a
destination coordinate at or above its size gives an unspecified lookahead. It
does check that the lookahead does not turn back: a head whose lookahead
equals this block's own port number is a protocol error (see `Protocol
errors`_).

Dimensions without wraparound
-----------------------------

The ``WRAP`` register (new in revision 1.1) tells the block which dimensions
of the network have their wraparound links. A torus that is only partly cabled
has dimensions in which the nodes form a line (a mesh dimension) rather than a
ring. In such a dimension, with ``WRAP`` bit 0, rule 4 routes toward the
destination along the line, so a packet never takes the missing link, and
because no hop there crosses a wraparound link, it stays in the lower dateline
class while it travels in that dimension. The dateline table above is
unchanged. Dimension-order routing on a line needs no dateline classes, as on
the mesh of "Data routing in multicore processors using dimension increment
method", section 3.5, so the network stays free of deadlock with each
dimension either a line or a ring.

A head whose lookahead names a torus port of a dimension whose ``WRAP`` bit is
0, and would cross the wraparound link there (+ from coordinate ``S-1`` or -
from coordinate 0), names a link that does not exist. It is a protocol error
and is handled as a turn-back (see `Protocol errors`_). Without the check the
head would leave by an uncabled port, where it would block its input VC or be
lost without a count. Both places that choose the output VC from the received
lookahead make the check: a head decoded on its way into staging, and a head
refilled from its ring after it was buffered while ``ENABLE`` was low.

Every switch and every host of a network must hold the same ``WRAP``, and
``WRAP`` may change only while the network is drained. A neighbour with a
different ``WRAP`` can send a lookahead onto a missing link, which this block
then drops and counts. After reset ``WRAP`` is 7, and the block behaves as
revision 1.0 cycle for cycle, except that address 0x018, which revision 1.0
answers with SLVERR, now holds ``WRAP``.

These cases follow from the rules above, with S the size of the dimension:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - S = 1, ``WRAP`` bit 0
     - Every hop in that dimension would cross the missing link. A head whose
       lookahead names a port of that dimension is dropped and counted.
   * - S = 2, ``WRAP`` bit 0
     - Node 0 reaches node 1 by + and node 1 reaches node 0 by -. The other
       two ports of the dimension name missing links. A head that arrives at
       node 1 from node 0 (port 1) with lookahead 1 is a turn-back, and with
       lookahead 0 names a missing link. Either way it is dropped and counted
       once.
   * - S = 2, ``WRAP`` bit 1
     - As in revision 1.0: from node 1 the distance to node 0 is 1, an exact
       half, so the packet goes + and crosses the wraparound link into the
       upper class.
   * - Destination equal to the next node in that dimension
     - The dimension is skipped, as in every dimension.
   * - Destination at or above S, ``WRAP`` bit 0
     - The destination lies above every node, so the packet goes + to the
       node at ``S-1``. That switch receives a lookahead onto the missing
       link and drops and counts the head (for example destination 4 or 15
       on a line of 4).
   * - Exact half distance
     - In a dimension with ``WRAP`` bit 1 the packet goes +, as in revision
       1.0, whatever the other dimensions' bits are.
   * - ``WRAP`` written while ``ENABLE`` is set
     - Ignored and answered with SLVERR, as for ``COORD`` and ``SIZE``.
   * - A head in the cycle after a write of ``WRAP``
     - Cannot be decoded, since the write needs ``ENABLE`` low and nothing is
       decoded while it is low. A head decoded later uses the value written.
   * - A port goes down, or a core reset
     - ``WRAP`` does not change what a port going down does. A core reset
       returns ``WRAP`` to 7, and an AXI reset leaves it.

Upstream credit flow
--------------------

The credit model is that of "Diseño e implementación de un MPSoC interconectado
por una NoC", section 2.3.5: the sender keeps one counter per receive buffer and
sends nothing at zero. The link layer keeps one counter per input VC. It holds
them at zero while ``link_ready`` is low, loads 48 into each when ``link_ready``
rises, sends a flit on a VC only while its counter is above zero, decrements
on each flit, and increments on each ``link_credit_valid``.

Each VC owns a ring of 48 flit slots, and head staging adds no credit, so at
most 48 flits of one VC are inside the block at any time.

The block returns exactly one credit for every flit that it accepted:

* for a flit that is sent to the crossbar, or dropped from staging as part
  of a turn-back packet, two cycles after it is picked
  (``link_credit_valid`` rises in the same cycle as ``xbar_flit_valid``
  would);
* for a flit that is discarded on arrival as a sequence error, as soon as
  ``link_credit_vc`` is free. A discarded flit's credit waits from the cycle
  after D.

A picked flit's credit has priority. Credits of flits discarded on arrival
wait in one counter per VC and are returned one per cycle, round-robin over
the VCs, in cycles without a pick. While any such credit waits, the block
makes no pick in a cycle that follows a cycle with a pick, so at least one
waiting credit is returned every two cycles. A flit that arrives while 48
credits of its VC are outstanding (flits held, plus discarded flits whose
credit has not yet gone back) is beyond its credits. A credit counts as gone
back from the cycle before it appears on ``link_credit_valid``. A flit beyond
its credits is discarded, counted as an overflow error, and returns no credit.

Output VC allocation
--------------------

Each of the 64 output VCs is owned by at most one input port at a time. The
outputs arbitrate ownership and broadcast it on ``bcast_vc_busy`` and
``bcast_vc_owner``. Ownership belongs to this block as a whole, not to one of
its input VCs. While the block owns (o, v), that output VC is either held by
exactly one input VC, whose packet is in progress, or idle.

A head may request or take an output VC only while it is the front flit of
its input VC's staging. Its input VC then holds nothing, because the packet
ahead of it has left. A head that waits behind a tail in the same staging
never requests and never takes an output VC. This rule keeps the dateline
classes deadlock-free across switches.

The block sees the broadcasts one cycle late, through a register at the pins.
In this section "the broadcast shows" means the value so registered.

Requests
  Slot i of ``xbar_req_valid`` rises in a cycle when, after the previous
  clock edge, ``ENABLE`` is set, input VC i's staging front holds a head, and
  that head's output VC (o, v) is neither owned nor being given up by this
  block. The slot then names (o, v), and stays high until the block sees the
  grant of (o, v), even if ``ENABLE`` falls meanwhile. A head that bypasses into an empty
  staging at the end of stage D therefore shows its request in the next
  cycle. The block requests whether or not (o, v) is busy with another port.
  Several slots can name the same output VC; the output takes them as one
  request of this port.

Grant
  Once the block has raised a request for (o, v), it waits for the grant,
  whatever ``ENABLE`` does meanwhile. The grant is seen when the broadcast
  shows (o, v) busy with ``bcast_vc_owner`` equal to this block's port number.
  From then the block owns (o, v), and the request drops at the next edge. A
  grant that arrives while ``ENABLE`` is low makes (o, v) owned and idle like
  any other.

Taking an output VC
  A front head whose output VC is owned by this block and idle takes it when
  it is picked. Its input VC holds (o, v) from that pick until its tail is
  picked. Only one flit is picked per cycle, so two input VCs never take one
  output VC together. When two front heads wait for one output VC, the pick's
  round-robin order decides which goes first; the other waits for the first
  packet's tail.

Keeping and releasing
  After a tail, the block keeps the output VC, idle, unless another port
  wants it. ``bcast_vc_wanted`` tells the block so. A front head is ready for
  (o, v) when it names (o, v), ``ENABLE`` is set, and both the credit counter
  of (o, v) and the port credit counter of o are above zero. A head counts as
  ready from the cycle in which it can first be picked. A count at or above
  ``ROWLIM`` has reached it, and a head does not take a wanted output VC whose
  count has reached it. When a tail is
  picked on (o, v) while the broadcast shows (o, v) wanted, the tail carries
  ``xbar_flit_release`` high and the block gives up (o, v) if either no other
  front head of this block is ready for (o, v), or the count of packets in a
  row, this tail included, has reached ``ROWLIM``. Otherwise the tail carries
  ``xbar_flit_release`` low, and a ready front head takes (o, v) over with no
  request. An owned, idle (o, v) that is wanted, with no front head ready for
  it or with its count at ``ROWLIM``, is given up with ``xbar_release_valid``.
  ``xbar_release_valid`` is at the pins in the cycle after the block decides
  the release, from its ownership state, which shows a grant from the cycle
  after it is seen. At most one such release is sent per cycle, the lowest
  index ``8*o+v`` first. Once the block has given up (o, v), it neither
  requests nor takes (o, v) until the broadcast no longer shows it busy with
  this block's port as owner.

Packets in a row
  The block counts, for each owned output VC, the tails that it sends on it
  while it is wanted, up to 15. The count clears when ownership ends and when
  a tail is sent while the output VC is not wanted. A ``ROWLIM`` of 0 is taken
  as 1, so with 1 the first tail sent while wanted gives the output VC up.
  Picks and releases use a written ``ROWLIM`` from the ``clk_core`` edge after
  the one at which the write takes effect, and in the cycle between, both
  still use the previous value.

After a core reset
  The block takes every output VC that the broadcast shows busy with its own
  port number as already given up. It requests such an output VC only after
  the broadcast no longer shows it so.

Downstream credits
------------------

VC credits
  The block keeps one 6-bit credit counter per output VC. While the block
  does not own (o, v), the counter holds the VC depth configured for output o
  (48 after reset). While the block owns it, the counter decrements for each
  flit sent on (o, v) and increments for each ``bcast_credit_valid[o]`` whose
  ``bcast_credit_vc`` is v. A send and a return in the same cycle leave it
  unchanged. Returns for output VCs that the block does not own, and a return
  seen in the same cycle as the grant, are ignored.

Port credits
  Output o holds a crosspoint buffer for each input port. The block keeps one
  4-bit port credit counter per output. From a core reset until ``ENABLE`` is
  first set, each counter follows the crosspoint depth configured for its
  output (8 after reset) and every port credit return is ignored. From the
  first ``ENABLE`` until the next core reset, the port number and all output
  depths are locked (``STATUS.LOCKED``), and the counter decrements for each
  flit sent to output o and increments for each ``bcast_port_credit_valid[o]``
  whose ``bcast_port_credit_port`` equals this block's port number.

Pick
  In each cycle at most one flit is picked, round-robin over the eight input
  VCs, starting after the VC picked last, and at VC 0 after a core reset. An
  input VC can be picked when ``ENABLE`` is set, its staging front
  holds a flit, and either the flit belongs to a turn-back packet (see
  `Protocol errors`_), or its output VC is held by the input VC (a body flit
  or tail) or owned and idle (a head), the output VC's credit counter is above
  zero, and the output's port credit counter is above zero. A picked flit
  appears on ``xbar_flit_*`` two cycles after the pick, except a flit of a turn-back
  packet, which is dropped. A dropped flit changes no downstream counter.

Order
  Flits of one input VC leave in the order in which they arrived. Flits of
  different input VCs may leave in any order.

Pipeline and latency
--------------------

The pipeline has six stages. In I the flit is registered at the south pins.
In D a head is decoded, and the flit is sent either to staging (bypass) or to
its ring in the SRAMs. In W it is written there. In A one flit is picked, in X
it is selected into the output register, and in O it is at the north pins.

A flit bypasses into staging only when its ring is empty, no refill of its VC
is in flight, and its staging holds fewer than ``STAGE_DEPTH`` flits before
this cycle's pick. A refill is chosen in one cycle (R), its ring slot is read
at the end of the next (M), and its flit is written into staging at the end
of the cycle after. The refilled flit counts as staged from the end of M. A VC
is refilled only while its staged flits plus its refill in flight are fewer
than ``STAGE_DEPTH``. The single read port serves the VC with the fewest such
flits among those whose ring holds a flit; a tie goes to the VC picked in the
previous cycle, then to the lowest VC number.

A head that bypasses into staging can be picked from the second cycle after
stage D. A refilled flit can be picked from the cycle after M. A head that
waits for a grant can be picked in the cycle after the grant is at the pins.
The counters of a picked flit (VC credit, port credit, packets in a row) and
the ownership state change at the edge at which the flit enters the output
register, one cycle after the pick. The eligibility of the cycle after a pick
does not include that pick, so a flit on the same output VC or output port as
the flit picked in the previous cycle needs two credits of that counter. The
count of packets in a row has no such lag: a tail picked right after another
tail on its output VC counts both.

The latencies below hold when no other input VC can be picked in the
meantime and the output grants one cycle after it sees the request. Other
traffic adds the cycles in which the round-robin serves other VCs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Cycles from the south pins to the north pins
   * - Head into an empty VC, output VC free, granted one cycle after the
       request is seen
     - 6
   * - Head into an empty VC, output VC owned by this block and idle
     - 5
   * - Requirement
     - 6 at most

With ``STAGE_DEPTH`` of 3 one VC can send one flit per cycle. With 2 it sends
two flits every three cycles.

Configuration
-------------

``ENABLE`` is the only control. While it is low, flits are accepted and
buffered, their credits are counted, but no flit is picked, no request is
raised, nothing bypasses into staging and nothing is refilled, so every head
is decoded with the configuration in force when it is read. Releases and the
return of discarded flits' credits go on while ``ENABLE`` is low. A head that
was already decoded keeps the route with which it was decoded, whether it
waits in staging or in its ring, so change the routing registers only while
``STATUS.EMPTY`` is set.

Resets
------

Both resets are synchronous and active low. Each acts in its own clock domain.

Core reset
  ``rst_core_n`` is registered beside its pin. On the edge after the first
  ``clk_core`` edge that samples ``rst_core_n`` low, ``link_ready``,
  ``link_credit_valid``, ``xbar_flit_valid``, ``xbar_req_valid``,
  ``xbar_release_valid`` and ``xbar_port_up`` go low, and
  they stay low until ``link_ready`` rises, even after a reset of one edge. The
  reset flushes the rings, staging, ownership, every counter and the
  configuration, which returns to its reset values. ``link_ready`` and
  ``xbar_port_up`` rise together on the fifth ``clk_core`` edge after the
  first edge that samples ``rst_core_n`` high, and flits are taken from the
  cycle in which ``link_ready`` is high. While the core is in reset, or
  ``link_ready`` is low, the block ignores every broadcast and every
  ``link_flit_valid``. The AXI ready outputs (``axi_awready``, ``axi_wready``
  and ``axi_arready``) fall at the first ``clk_axi`` edge that samples
  ``link_ready`` low, which is one or two ``clk_core`` cycles after it falls,
  while the register file's own reset starts two ``clk_core`` edges after
  ``link_ready`` falls. A transfer taken in that window is treated as
  interrupted. An access is interrupted when a ``clk_axi`` edge from its first
  handshake up to the edge that presents its response samples ``link_ready``
  low. It is answered with SLVERR (read data 0) and not carried out. A write
  of which only the address or only the data had been taken completes its
  other half after the reset and is answered with SLVERR too. A response
  already presented on the B or R channel is kept until it is taken. After
  the core reset, the ready outputs rise at the first ``clk_axi`` edge that
  samples ``link_ready`` high with no response waiting, so the first
  handshake completes at the ``clk_axi`` edge after it.

AXI reset
  On the first ``clk_axi`` edge that samples ``rst_axi_n`` low, every AXI
  output goes low and an access in progress is abandoned without a response.
  A write whose address and data had both been accepted may or may not have
  been applied; read the register back to learn which. The AXI reset leaves
  the configuration, the counters and traffic untouched. It also clears the
  core side of the handshake between the slave and the register file, so the
  first access after it gets its own answer. The ready
  outputs rise at the first ``clk_axi`` edge that samples ``rst_axi_n`` high
  (provided ``link_ready`` is high), so the first handshake completes at the
  ``clk_axi`` edge after it.

What the outputs must do
------------------------

The switch's outputs are outside this block. It works as stated only if every
output keeps to these rules, and the testbench's model of the outputs checks
each of them.

* Grant an output VC only to a port whose ``xbar_port_up`` is high, at the
  earliest one cycle after the request is seen, only while no port owns it,
  and to one port at a time, round-robin among the requesting ports. Forget a
  port's requests when its ``xbar_port_up`` falls.
* Set ``bcast_vc_wanted`` for (o, v) while a port other than its owner
  requests it.
* Free (o, v) only after its owner has sent ``xbar_flit_release`` with a tail
  or ``xbar_release_valid`` for it, or its owner's ``xbar_port_up`` has
  fallen, and after every VC credit of (o, v) has been broadcast back.
  Broadcast the last credit return of (o, v) at least one cycle before
  granting it to a new owner.
* Hold at most the configured crosspoint depth of flits from each input port
  in its crosspoint buffer, and broadcast one port credit for each flit that
  leaves it.
* At most one VC credit return and one port credit return per output per
  cycle.
* When a port's ``xbar_port_up`` falls, drop that port's crosspoint buffer at
  once, count its flits' port credits and VC credits as returned without
  broadcasting them, close each of the port's open packets with a generated
  tail marked as an error, and free its output VCs as above, with no release
  from the port.
* When the link beyond an output goes down and its buffers are flushed,
  broadcast a VC credit return for every flit of each of its output VCs that
  was outstanding beyond it.

Protocol errors
---------------

The block checks every flit that it accepts and counts each error in a
register. None of them stops traffic.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Error
     - Case
     - Outcome
   * - Overflow
     - A flit arrives while 48 credits of its VC are outstanding.
     - Discarded, no credit, no other effect than the counts,
       ``ERR_OVERFLOW`` + 1.
   * - Sequence
     - A body flit or tail with no open packet on its VC, or a head while a
       packet is open on its VC.
     - Discarded, credit returned, ``ERR_SEQUENCE`` + 1. An open packet stays
       open.
   * - Turn-back
     - A head whose lookahead equals this block's port number, or names a
       missing wraparound link (see `Dimensions without wraparound`_).
     - The whole packet is dropped from staging with a credit for each flit,
       ``ERR_TURNBACK`` + 1 once per packet.

Overflow is checked first, and an overflowed flit leaves the packet state of
its VC as it was. A packet opens with its head (unless the head is also its
tail) and closes with its tail. The overflow and sequence checks are made when
the flit is accepted, before any buffering. The turn-back check is made when
the head is decoded on its way into staging, which happens only while
``ENABLE`` is set, so it always uses the port number and ``WRAP`` in force.

Registers
---------

The register file is reached over AXI4-Lite with 12-bit byte addresses and
32-bit data. Addresses are word aligned; the two low address bits are ignored.
Reserved bits read 0 and ignore writes. For the configuration registers,
bytes whose ``axi_wstrb`` bit is low keep their value. A write to a counter
with any strobe set clears it. An access to an address not listed is answered
with SLVERR, reads with data 0. A write that the table does not allow at that
moment is ignored and answered with SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 12 48

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x000
     - CTRL
     - ``[0]`` ENABLE
     - 0
     - Read and write.
   * - 0x004
     - STATUS
     - ``[0]`` LOCKED, ``[1]`` EMPTY
     - 0, 1
     - Read only. LOCKED: ENABLE has been set since the core reset. EMPTY: no
       flit was held from stage D to the north pins, in a ring or in
       staging, discarded and turn-back flits included, two edges before the
       read samples.
   * - 0x008
     - PORT
     - ``[2:0]``
     - 0
     - Writable only while ENABLE is low and LOCKED is clear.
   * - 0x00C
     - COORD
     - ``[3:0]`` x, ``[7:4]`` y, ``[11:8]`` z
     - 0
     - Writable only while ENABLE is low.
   * - 0x010
     - SIZE
     - ``[3:0]`` Sx - 1, ``[7:4]`` Sy - 1, ``[11:8]`` Sz - 1
     - 0
     - Writable only while ENABLE is low. Each size is 1 to 16.
   * - 0x014
     - ROWLIM
     - ``[3:0]``
     - 8
     - Read and write at any time.
   * - 0x018
     - WRAP
     - ``[0]`` X, ``[1]`` Y, ``[2]`` Z
     - 1, 1, 1
     - Writable only while ENABLE is low. A bit is 1 when that dimension has
       its wraparound links. New in revision 1.1; revision 1.0 answers this
       address with SLVERR.
   * - 0x020 + 4*o
     - OUTCFG[o]
     - ``[5:0]`` VC depth, ``[11:8]`` crosspoint depth
     - 48, 8
     - Writable only while LOCKED is clear. A VC depth of 0 stalls that
       output's VCs; so does a crosspoint depth of 0.
   * - 0x040
     - ERR_OVERFLOW
     - ``[31:0]``
     - 0
     - Counter.
   * - 0x044
     - ERR_SEQUENCE
     - ``[31:0]``
     - 0
     - Counter.
   * - 0x048
     - ERR_TURNBACK
     - ``[31:0]``
     - 0
     - Counter.
   * - 0x100 + 16*v
     - FLITS_IN[v]
     - ``[31:0]``
     - 0
     - Counter: flits taken on input VC v, overflowed and discarded ones
       included.
   * - 0x104 + 16*v
     - FLITS_OUT[v]
     - ``[31:0]``
     - 0
     - Counter: flits of input VC v sent to the crossbar.
   * - 0x108 + 16*v
     - PACKETS_OUT[v]
     - ``[31:0]``
     - 0
     - Counter: tails of input VC v sent to the crossbar.
   * - 0x10C + 16*v
     - STALLS[v]
     - ``[31:0]``
     - 0
     - Counter: cycles in which ENABLE is set and input VC v's staging front
       holds a flit that is not picked.

Counters wrap at 2^32. A read returns the count at one ``clk_core`` edge between
the read address handshake and the read data handshake. An event at that same
edge is not in the value read, and appears in the next read. A clear and an
event at the same edge leave the counter at 1, so no event is lost.
``FLITS_IN``, ``ERR_OVERFLOW`` and ``ERR_SEQUENCE`` count a flit at the edge
that ends the second cycle after it is at the south pins, ``FLITS_OUT`` and
``PACKETS_OUT`` at the edge that ends the cycle after it is at the north pins,
``ERR_TURNBACK`` at the edge that ends the third cycle after the dropped head
is picked, and ``STALLS`` at the edge that ends the second cycle after the
stalled cycle.

AXI4-Lite behaviour
  The slave handles one access at a time. It keeps every ready low while an
  access is carried out or its response waits to be taken, inside and outside
  a reset. It accepts the write address and
  the write data in either order or together, and performs the write once it
  holds both. When a write, with both its address and its data taken, and a
  read could both start in the same cycle, the write goes first. A read whose
  address is taken while a write still lacks its data goes first.
  A write takes effect at a ``clk_core`` edge before its B
  response is presented, so the next access sees it.
  Each access is answered within 8 ``clk_axi`` cycles of its
  last handshake while ``axi_bready`` or ``axi_rready`` is high. Responses are
  OKAY (0) or SLVERR (2).
