Verification
============

The testbench ``torus_ingress_tb`` drives one instance of ``torus_ingress``
(``dut``, default parameters) and checks it against a model written from the
interface specification. It is self-checking: every run ends with
``BENCH PASS`` or ``BENCH FAIL``, and every mismatch is printed as an
``ERROR`` line with its cycle.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/torus_ingress_tb.sv``
     - Clocks, resets, the ``dut`` instance and the twelve runs.
   * - ``tb/torus_tb_pkg.sv``
     - Register map and the routing rules: next lookahead in dimension
       order and the dateline class of the output VC.
   * - ``tb/ingress_ref_model.sv``
     - Reference model. It classifies every accepted flit (overflow,
       sequence error, turn-back, normal), keeps the expected flits of each
       input VC in order, and checks every flit at the north pins (output
       port, output VC, rewritten header, payload, head and tail), every
       upstream credit, every request slot, the reset timing and the AXI
       register values and responses.
   * - ``tb/link_agent.sv``
     - Link layer. It holds its counters at 0 while ``link_ready`` is low,
       loads 48 when it rises, sends only with credit (except when a run
       tells it to overflow) and generates packets.
   * - ``tb/output_model.sv``
     - The eight outputs, with simulated ports that compete for output VCs.
       It grants, broadcasts ``bcast_vc_wanted``, holds a crosspoint buffer
       per output with the configured depth, returns VC and port credits
       after configurable delays, frees an output VC only after the release
       and the last credit, and handles the port going down.
   * - ``tb/axi_lite_master.sv``
     - AXI4-Lite master with checks of the slave's side of the protocol.

Both clocks come from one process, so every ``clk_axi`` rising edge falls on
a ``clk_core`` rising edge. ``clk_core`` has the period given by
``+period_ns`` (0.969697 ns by default) and ``clk_axi`` twice that. Every
input of the block, resets included, changes at the falling edge of
``clk_core``, and every output is sampled at the rising edge, so gated clocks
inside the block cannot race the bench. Checks start only after the first
core reset has acted. A watchdog ends any run after 60,000 cycles.

Checks made in every run
------------------------

* Flits of one input VC leave in order, none lost, duplicated or changed.
  A head leaves on the output port named by its lookahead, with the output VC
  and the next lookahead computed by the model.
* ``link_credit_valid`` names the flit's input VC in the cycle in which it
  leaves. A credit without a flit belongs to a dropped turn-back flit or to a
  sequence discard. Discard credits go out in free cycles (at most 6 cycles
  late), and two picks in a row are an error while one waits.
* The link agent's counters never exceed 48, and all credits are home after
  each drain.
* A request slot names the output VC of its VC's front head, and only a head
  at the front requests. No new request rises while ``ENABLE`` is low, and
  no flit leaves then.
* The outputs see no flit on an output VC that the block does not own or has
  given up, no interleaved packets, no crosspoint buffer beyond its depth, no
  downstream VC beyond its depth, no request for an output VC the block has
  owned for two cycles, and no release (flag or message) of an output VC
  that is not wanted, not owned or has a packet open.
* On the first edge of a core reset the port-facing valid outputs and
  ``link_ready`` are low. ``link_ready`` and ``xbar_port_up`` rise exactly
  on the fourth edge after the first edge that samples the reset high.
* Every register read is compared with the model. Counters are compared
  within the window that the specification allows (one ``clk_core`` edge
  between the address and data handshakes), which is exact when traffic has
  stopped.
* AXI: responses hold until taken, no response without a request, only OKAY
  or SLVERR, SLVERR reads return 0, an answer within 8 cycles, ready low after
  an edge that sampled ``link_ready`` low, all outputs low in AXI reset.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Rule, review case
   * - ``workload``
     - Port 2, all eight VCs, packets of 1 to 6 flits to the other seven
       outputs, other ports competing for four output VCs.
     - Input and output rates over 4,000 cycles, both at least 0.99
       (``FIGURE in_flits_per_cycle``, ``out_flits_per_cycle``, ``cycles``).
     - Throughput, R1, R2
   * - ``stream``
     - One VC of 4-flit packets to one output VC, then another port wanting
       it with one VC (``ROWLIM`` 8), two VCs (``ROWLIM`` 3) and ``ROWLIM``
       0, then the output VC idle.
     - 0.99 flit per cycle with one grant and no release. Every turn holds
       exactly 1, 3 and 1 packets, the last with the release flag, and turns
       alternate. An idle wanted output VC is given up by a release message.
     - Keeping and releasing, packets in a row, R2, R17
   * - ``latency``
     - Single heads into an empty block.
     - Exactly 5 cycles with a free output VC granted one cycle after the
       request, 4 with the output VC owned and idle, 7 with the grant two
       cycles later, bodies one per cycle.
     - Pipeline and latency, R31
   * - ``credit``
     - Outputs 0, 2 and 7 with VC depths 5, 3 and 7, crosspoint depths 3
       and 2, stalled links and 20 to 40 cycle credit returns.
     - Rings fill and link credits reach 0, crosspoint buffers fill, then
       everything drains in order.
     - Downstream and port credits, R8, R28
   * - ``contention``
     - Packets on VC 0 alternating between Y- (stalled) and Z+, then VCs 2
       and 3 both turning into (2, 2).
     - A head behind a stalled tail neither requests nor takes anything
       (at least 50 such cycles). Packets on (2, 2) alternate between VCs 2
       and 3.
     - Front-head rule, R9, R10, R16
   * - ``routing``
     - Eight configurations (every port number, sizes 1, 2, 3 to 16,
       coordinates at 0 and at the wraparound) with a core reset between
       them, 70 random packets each.
     - Output port, output VC and next lookahead of every head.
     - Header and routing, R6
   * - ``reset``
     - Core reset with packets open on the link, then the link layer
       finishing them. AXI reset with a read response pending. Core reset
       after a write and after a read handshake.
     - Reset timing, a flit taken in the first cycle of ``link_ready``, a
       read taken at the ``clk_axi`` edge after the one that samples
       ``link_ready`` high, ``ERR_SEQUENCE`` equal to the finished flits with
       all credits home, error tails at the outputs, the first access after
       each reset in its first allowed cycle with its own answer, SLVERR for
       the cut accesses and the write lost.
     - Resets, R3, R4, R5, R19, R20, R21, R32
   * - ``config``
     - Traffic before ``COORD`` and ``SIZE`` are written, port credit
       returns naming this port before ``ENABLE``, a crosspoint depth of 4 at
       a stalled output, refused writes, ``ENABLE`` low in mid-traffic, VC and
       crosspoint depths of 0.
     - No flit or request before ``ENABLE``, routes taken from the
       configuration in force when read, exactly 4 flits in the stalled
       crosspoint buffer, SLVERR and unchanged values, ``LOCKED`` rules,
       ``STALLS`` growing by one per cycle.
     - Configuration, port credits, R6, R18, R24, R29, R30
   * - ``registers``
     - Every register, unmapped addresses, all ones, byte strobes, low
       address bits, both write orders, slow ready, a read beside a write,
       counter reads and clears while counting.
     - Reset values, masks, strobes, SLVERR cases, write first, counter
       windows, reset of ``LOCKED`` and counters by a core reset.
     - Registers, R36
   * - ``errors``
     - 48 flits on a VC with ``ENABLE`` low and two more beyond the credits,
       every sequence case, turn-back packets of 1 and 5 flits and one with a
       head inside, discards while ``ENABLE`` is low.
     - ``ERR_*`` counts, no credit for overflow, one credit for each other
       flit, turn-back packets dropped only once ``ENABLE`` is set.
     - Protocol errors, R19, R25, R26, R33
   * - ``mixed``
     - The workload with stalls, long credit delays, late grants, small
       depths, ``ROWLIM`` 2, more competition, stray credit returns and two
       ``ENABLE`` pauses (``+seed=2``).
     - Function only.
     - R27, R30
   * - ``stage``
     - One VC of one-flit packets, gaps on the link, stalls switching
       between outputs, ``ENABLE`` pauses.
     - One flit per cycle from one VC, then function.
     - Bypass and refill, R11, R28

Running
-------

The sign-off tool builds the bench with Verilator and runs the entries of
``bench.plusargs`` in ``design.json``. A single run can be repeated with
``+test=NAME`` and ``+seed=N``. ``+trace_axi`` and ``+trace_link`` print
the AXI and link signals at every edge. The runs take well under a second each
on RTL, and coverage of the RTL is 100% of lines and branches.

Not covered
-----------

* A write of which only the address or only the data was taken when the core
  reset starts.
* A write whose address and data were both taken when the AXI reset starts.
* Counter wrap at 2^32, and the exact outcome of a clear and an event at the
  same edge, which the ports cannot tell apart from an edge earlier or later.
* A downstream link going down and its credit returns, which is an output's
  obligation.
* A credit return in the same cycle as the grant, which the output model
  never sends.
* The round-robin order of discard credit returns across VCs, and the refill
  ranking of the read port, which are checked only through order and rate.
* ``STALLS`` is checked only for a VC blocked every cycle and for one head
  waiting for its grant.
* ``STAGE_DEPTH`` of 3, since the bench may not override parameters.
* Scan.
