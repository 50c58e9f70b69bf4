Verification
============

The testbench ``torus_ingress_tb`` drives one instance of ``torus_ingress``
(``dut``, default parameters, so ``STAGE_DEPTH`` 3) and checks it against a
model written from the interface specification. It is self-checking: every
run ends with ``BENCH PASS`` or ``BENCH FAIL``, and every mismatch is
printed as an ``ERROR`` line with its cycle.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/torus_ingress_tb.sv``
     - Clocks, resets, the ``dut`` instance and the runs. ``+test`` takes
       names joined by ``+``, with a core reset between them, since the
       sign-off command takes at most twelve bench entries.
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
core reset has acted: the first edge at which they read the outputs is the
second edge after the first edge that samples the reset low, because the
outputs are unspecified until the edge after that sample. Gate simulation
from random starts found the earlier start one edge too soon (run 17). A
watchdog ends any run after 60,000 cycles.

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
  at the front requests. A head can show its request before the flit picked
  ahead of it reaches the north pins, so each request is judged at the next
  edge, once that flit has left. No new request rises while ``ENABLE`` is
  low, and no flit leaves then.
* Outputs whose valid is low hold what the specification states. Every
  ``xbar_flit_*`` field is 0 while ``xbar_flit_valid`` is low, and
  ``link_credit_vc``, the request slots and ``xbar_release_port``/``vc`` keep
  their last value while the port is up. No field is judged at the edge
  after the first edge that samples the core reset low, nor while
  ``link_ready`` is low. These checks start once the first core reset has
  ended.
* Release decisions are judged with the wanted bit that the block saw when it
  made them. For a tail this is the broadcast of the pick's cycle, four model
  edges before the tail reaches the outputs. The specification gives no
  latency for a release message, so its wanted bit may be that of three or
  of four edges before it. A tail on an output VC that was not wanted
  never carries the release flag. A tail on a wanted output VC carries it
  when the count of packets in a row has reached ``ROWLIM`` (0 taken as 1) or
  when no other input VC has a head for that output VC at the front of its
  queue. A release message needs a wanted, owned and idle output VC.
* An owned, idle output VC that stays wanted for 80 cycles, while no head can
  be ready for it (no head queued for it, ``ENABLE`` low, a VC or crosspoint
  depth of 0, or the count at ``ROWLIM``), is an error. A release message may
  not pass a lower output VC that has been in that state for eight cycles.
* After giving up an output VC, or after a core reset, the block does not
  request it while the broadcast still shows it busy with this port as owner.
* The outputs see no flit on an output VC that the block does not own or has
  given up, no interleaved packets, no crosspoint buffer beyond its depth, no
  downstream VC beyond its depth, no request for an output VC the block has
  owned for two cycles, and no release (flag or message) of an output VC
  that is not wanted, not owned or has a packet open.
* The block registers ``rst_core_n`` beside its pin, and the model follows
  the pin one edge late. The port-facing valid outputs and ``link_ready`` are
  low from the edge after the first edge that samples the reset low until
  ``link_ready`` rises, which with ``xbar_port_up`` is exactly on the fifth
  edge after the first edge that samples the reset high.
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
       0, then the output VC idle. Then a sweep of all 56 output VCs that a
       route can name, from port 6 with every hop in dateline class 0 and
       then 1, and from port 7 for output 6 (see below).
     - 0.99 flit per cycle (``FIGURE stream_flits_per_cycle``) with one grant
       and no release. Every turn holds exactly 1, 3 and 1 packets, the last
       with the release flag, and turns alternate. An idle wanted output VC is given up by a release message.
       The sweep results below.
     - Keeping and releasing, packets in a row, after a core reset, R2, R17
   * - ``latency``
     - Single heads into an empty block. Input VC v hops along X to output VC
       (0, v), first free and then owned and idle.
     - Exactly 6 cycles with the output VC granted one cycle after the
       request and 5 with it owned and idle, on each of input VCs 0 to 7
       (``FIGURE head_latency_granted``, ``head_latency_owned``, the worst of
       each). 8 with the grant two cycles later, bodies one per cycle.
     - Pipeline and latency, R31
   * - ``wanted_at_grant`` (joined to ``latency``)
     - Port 2, each input VC into its own output VC (both dateline classes),
       a one-flit packet and then one of 2 to 6 flits, each into an empty VC
       with the grant one cycle after the request. The other port asks for
       the output VC from the grant's broadcast on.
     - Head latency exactly 6, one grant, one release flag on the tail, no
       release message, and the other port granted afterwards. No flit on an
       output VC the block does not own or has given up.
     - Output VC allocation (grant, keeping and releasing), R52
   * - ``takeover`` (joined to ``latency``)
     - Every output VC that a route can name (port 6 at corners 000 and 333,
       port 7 for output 6), with both orders of its two input VCs: the
       first sends 12 flits while another port wants the output VC from the
       grant on, and the second's 2-flit packet waits at its front.
     - First head in exactly 6 cycles, one grant, the second packet taking
       the output VC over with no new request, one release flag on the
       second tail, no release message, and the other port granted
       afterwards.
     - Output VC allocation (taking an output VC, keeping and releasing)
   * - ``rowlim_write`` (joined to ``latency``)
     - VCs 4 and 5 take turns on (0, 4) with one-flit packets while another
       port wants it, and VC 0 sends to (2, 0) between them. Each round
       lowers ``ROWLIM`` below the row one cycle later against a pick of
       VC 0, so that over the sweep the write takes effect as (0, 4) is idle.
     - No head leaves on (0, 4) once the block has released it.
     - Configuration (``ROWLIM``), output VC release
   * - ``credit``
     - Outputs 0, 1, 2 and 7 with VC depths 5, 3, 3 and 7, crosspoint depths
       3, 8, 2 and the default, stalled links (60% on output 1) and 20 to 40
       cycle credit returns. Every grant comes with a VC credit return for the
       same output VC when the output's credit slot is free.
     - Rings fill and link credits reach 0, crosspoint buffers fill, then
       everything drains in order. Credit returns in the grant cycle are
       ignored (no downstream VC beyond its depth). Output VCs (1, 0), (1, 2),
       (1, 4) and (1, 6) each reach exactly their depth of 3.
     - Downstream and port credits, R8, R28
   * - ``contention``
     - Packets on VC 0 alternating between Y- (stalled) and Z+, then VCs 2
       and 3 both turning into (2, 2).
     - A head behind a stalled tail neither requests nor takes anything
       (at least 50 such cycles). Packets on (2, 2) alternate between VCs 2
       and 3. With another port asking for (2, 2), the block sends at most
       10 packets while it is wanted (``ROWLIM`` 8 plus 2) and the other port
       is granted at least 5 times.
     - Front-head rule, starvation at the output, R9, R10, R16
   * - ``routing``
     - Eight configurations (every port number, sizes 1, 2, 3 to 16,
       coordinates at 0 and at the wraparound) with a core reset between
       them, 70 random packets each.
     - Output port, output VC and next lookahead of every head.
     - Header and routing, R6
   * - ``dateline`` (joined to ``routing``)
     - One configuration for each port number 0 to 7, placing the node at the
       wraparound link in some directions. Four input VCs take a 4-flit
       packet and then heads of every allowed lookahead, which are read back
       from the ring, held while ``ENABLE`` is low or queued behind a packet
       whose output VC another port holds. The other four take every
       lookahead once into an empty VC (bypassed). Then the halves swap.
     - Output port, output VC and rewritten lookahead of every head. Every
       case of the dateline table, with input dateline 0 and 1 and with and
       without a wraparound hop, appears on the bypass, held and queued
       paths (896, 448 and 448 heads).
     - Header and routing (dateline table), Pipeline and latency, R47
   * - ``held_route``, ``raw_held_route``, ``raw_held_size`` (joined to
       ``routing``)
     - Six one-flit heads on one VC with nothing granted, at port 6 in a
       4x4x4 torus. ``held_route`` decodes them in D at x = 3 and then
       writes ``COORD`` 0x001. The other two buffer them while ``ENABLE`` is
       low, refill three into staging and then write ``COORD`` 0x001 or
       ``SIZE`` 0x337, between two periods of ``ENABLE``.
     - Every held or staged head leaves with the output VC and next
       lookahead of the configuration that decoded it, and the heads left in
       the ring with those of the new one.
     - Configuration (a decoded head keeps its route)
   * - ``reset``
     - Core reset with packets open on the link, then the link layer
       finishing them. AXI reset with a read response pending. Core reset
       lowered as a write and as a read are presented, so that ``link_ready``
       falls at the edge of the handshake, and after only the address or only
       the data of a write. AXI reset after both halves of a write.
       Core reset of two edges in the cycle after a grant, with the output
       still showing the old owner for 100 cycles.
     - Reset timing, a flit taken in the first cycle of ``link_ready``, a
       read taken at the ``clk_axi`` edge after the one that samples
       ``link_ready`` high, ``ERR_SEQUENCE`` equal to the finished flits with
       all credits home, error tails at the outputs, the first access after
       each reset in its first allowed cycle with its own answer, SLVERR for
       the cut accesses and the write lost. The write cut by the AXI reset
       reads back as either value. After the reset at the grant, no request
       and no flit until the output frees the VC, then one new grant.
     - Resets, R3, R4, R5, R19, R20, R21, R32
   * - ``config``
     - Traffic before ``COORD`` and ``SIZE`` are written, port credit
       returns naming this port before ``ENABLE``, a crosspoint depth of 4 at
       a stalled output, refused writes, ``ENABLE`` low in mid-traffic with
       ``COORD`` and ``SIZE`` written again while heads wait, VC and
       crosspoint depths of 0.
     - No flit or request before ``ENABLE``, routes taken from the
       configuration in force when read, exactly 4 flits in the stalled
       crosspoint buffer, SLVERR and unchanged values, ``LOCKED`` rules,
       ``STALLS`` growing by one per cycle.
     - Configuration, port credits, R6, R18, R24, R29, R30
   * - ``request_enable`` (joined to ``config``)
     - H1 (0x0001) and H2 (0x4002) back to back on VC 3, so H2 waits in
       staging behind H1. Each round writes ``CTRL`` 0 one cycle later
       against the pick of H1 with its grant.
     - Slot 3 stays low for H2 from the first cycle with ``ENABLE`` low
       until ``ENABLE`` is set again.
     - Requests, Configuration
   * - ``registers``
     - Every register, unmapped addresses, all ones, byte strobes, low
       address bits, both write orders, slow ready, a read beside a write,
       counter reads and clears while counting.
     - Reset values, masks, strobes, SLVERR cases, write first, counter
       windows, reset of ``LOCKED`` and counters by a core reset.
     - Registers, R36
   * - ``errors``
     - 48 flits on a VC with ``ENABLE`` low, two and then 4,200 more beyond
       the credits, every sequence case, turn-back packets of 1 and 5 flits
       and one with a head inside while third ports ask for random output
       VCs, discards while ``ENABLE`` is low.
     - ``ERR_*`` counts (``ERR_OVERFLOW`` exactly 4,202, past bit 12), no
       credit for overflow, one credit for each other flit, turn-back packets
       dropped only once ``ENABLE`` is set.
     - Protocol errors, R19, R25, R26, R33
   * - ``mixed``
     - The workload with stalls, long credit delays, late grants, small
       depths, ``ROWLIM`` 2, more competition, stray credit returns and two
       ``ENABLE`` pauses (``+seed=2``).
     - Function only.
     - R27, R30
   * - ``stage``
     - One VC of one-flit packets, gaps on the link, stalls switching
       between outputs, ``ENABLE`` pauses. Then VC 0 streams from its ring
       while one flit of VC 1 waits in its own ring (``ENABLE`` low when it
       arrived).
     - One flit per cycle from one VC, then function. The flit of VC 1
       leaves at most 2 cycles after the first flit that follows ``ENABLE``
       and VC 0 leaves no idle cycle.
     - Bypass and refill, refill starvation, R11, R28

Sweep of the output VCs
-----------------------

From a host port every hop takes dateline class ``wrap``, so the sweep sets
sizes 3 with the node at 1 for class 0 and sizes 1 for class 1. Input VCs 2c
and 2c+1 reach the output VCs of class c. Ports 0 to 5 and 7 are covered from
port 6, and port 6 from port 7. Output VCs (6, v) and (7, v) with odd v
cannot be named by any route.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Check
   * - Claim
     - One packet to every output VC. The block keeps each one.
   * - Flags
     - A few output VCs are released by flag while the others stay owned and
       idle.
   * - All wanted
     - Every owned output VC becomes wanted in the same cycle. The release
       messages come one per cycle, in increasing index order, exactly for
       the owned output VCs.
   * - Core reset
     - With every output VC of class 0 owned, a core reset. The outputs show
       them owned for 80 more cycles, new heads for all of them follow, and
       none is requested or used before it is freed.
   * - One input VC
     - Three packets to each output VC from one input VC with another port
       wanting it. Every wanted tail carries the release flag.
   * - Two input VCs
     - Eight packets from two input VCs, four of two flits from one and four
       of one flit from the other, buffered while ``ENABLE`` is low, one
       output VC at a time, with another port asking for it from the
       first tail on. ``ROWLIM`` 3 and 1 in class 0, 2, 0 and 4 in class 1,
       2 and 0 for output 6. With only two input VCs busy the refill keeps
       both stagings full, so a head at the front of its queue is ready, and
       the outputs check the exact decision at every tail: the flag exactly
       at ``ROWLIM``, and no release message while a head is ready. A
       one-flit packet that takes the output VC over is picked in the cycle
       after the tail ahead of it, before that tail's count is written.
   * - ``ENABLE`` toggles
     - Two input VCs per output VC with another port wanting each, and
       ``ENABLE`` low three times for 130 cycles. Owned, idle output VCs are
       given up in index order while ``ENABLE`` is low.
   * - No credit
     - From port 7, six core resets, each with one output at VC depth 0 and
       its neighbour at crosspoint depth 0 (``OUTCFG`` before the first
       ``ENABLE``), and eight heads on eight output VCs. Each output VC is
       granted and kept, no flit leaves, and all are given up in index order
       once wanted.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draw
     - All modules
     - Control
     - Bar
     - RTL
   * - Seed 1, before the pick-last restructure
     - 30 of 30
     - 18 of 20
     - 26, 14
     - a3e64f0
   * - Seed 1, restructured RTL, first run
     - 29 of 30
     - 16 of 20
     - 26, 14
     - 2c34826
   * - Seed 1, restructured RTL, bench strengthened
     - 30 of 30
     - 17 of 20
     - 26, 14
     - 2c34826
   * - Seed 2
     - 25 of 30
     - 16 of 20
     - 26, 14
     - an RTL before a3e64f0, not run again

On the restructured RTL, two survivors were caught by sharper checks: the
maturity of a head bypassed into VC 4 (``latency`` now checks the 4-cycle
case on every input VC), and a credit return ignored for (1, 4) while owned
(``credit`` now drives output 1 to its VC depth). Three control mutants
survive, and no test at the ports can catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - ``vc_allocator.sv:212``, ``!ready[k]`` stuck at 0 in ``due`` of (7, 3),
       and ``vc_allocator.sv:224``, the reset value of ``held`` of (7, 1)
     - Output 7 is a host port, so every route to it has dateline 0. No head
       can name (7, 1) or (7, 3), so the block never owns them, and ``due``
       and ``held`` act only together with ``owned``.
   * - ``vc_allocator.sv:205``, ``!owned[k]`` stuck at 1 in ``stale`` of (3, 6)
     - It sets ``releasing`` while the block owns the output VC. That flag
       only blocks a grant, which cannot happen while the block owns it, and
       it is set anyway once ownership ends. It differs only if the broadcast
       drops the busy level of an owned output VC that was never given up,
       which the outputs may not do.

These arguments were made by reading the RTL; the sign-off tool's own
equivalence attempt on them gave up, and no formal proof was run.

With the testbench of b89ec49 (runs ``wanted_at_grant``, ``dateline`` and
``takeover`` added), seed 2 catches 26 of 30 (all, the bar) and 17 of 20
(control), and the committed seed 27 of 30 and 17 of 20. ``takeover`` catches
the ``next_free`` survivor through the 6-cycle latency of a granted head. The
seed-2 survivors left are these:

* The reset value of ``xbar_flit_head`` (``xbar_tx.sv:40``). Every
  ``xbar_flit_*`` field is unspecified from the first edge that samples the
  core reset low until ``link_ready`` rises (Ports, Resets), and the flag is
  loaded again before then, so no port shows the mutant.
* The counter of output VC (7, 5) set back to its depth. A host lookahead
  gives the output VC ``{class, 0}`` (Header and routing), so no head names
  (7, 5), the block never owns it, and its counter is never seen.
* ``f_reach_idle[3]`` in the eligibility of input VC 3. It needs an owned,
  idle and wanted output VC whose packet count is at ``ROWLIM`` while a head
  is ready, which arises only when a ``ROWLIM`` write lands between a kept
  tail and the next pick; the Registers section does not fix that timing.
  Neither caught nor argued as unobservable.
* The ``ready`` compare of input VC 7 against (0, 7). Catching it needs
  input VC 7's head to reach (0, 7) while the block owns it idle, in the
  cycle where another port's wanted bit first shows. No run does this yet.

Seed 2 misses the bar of 26 over all modules. Its survivors have not been
analysed one by one. Three change the refill ranking of the read port
(``flit_buffer.sv:118`` and ``:132``), which the runs check only through
order and rate. Four are in the stale and ``releasing`` terms
(``vc_allocator.sv:146`` and ``:164``), like the one of seed 1. One keeps the
row count of (1, 2) after a release message (``vc_allocator.sv:178``), which
needs a release message followed at once by a turn of two input VCs. One
applies byte 1 of a ``SIZE`` write whose strobe is low (``csr_block.sv:177``).
The others are the reset value of the input VC register of ``link_rx`` and
the next-head select of VC 3 in ``head_staging``.

The counter mutant of ``ERR_OVERFLOW`` (bit 12 of its adder) is caught by the
4,200 overflow events of ``errors``. The reset value of ``port_return`` (seed
1, now proved equivalent) is overwritten at the first edge after the interior
reset, while ``LOCKED`` is still clear.

Running
-------

The sign-off tool builds the bench with Verilator and runs the entries of
``bench.plusargs`` in ``design.json``. A single run can be repeated with
``+test=NAME`` and ``+seed=N``. ``+trace_axi`` and ``+trace_link`` print
the AXI and link signals at every edge. ``+reset_edges=N`` sets how many edges
sample the core reset that follows the grant in ``reset`` (1 by default). The
twelve entries take about 4.5 s of simulation together on RTL, ``stream`` the
longest at 32,500 cycles and ``routing+dateline`` next at 15,284.

Two variants run beside the sign-off bench, each through a configuration of
its own under ``build/bench_variant``, because the sign-off bench may neither
reach inside the design nor override its parameters.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Run and check
   * - ``make bench-route-cfg``
     - Every run, with ``tb/route_cfg_check.sv`` bound into ``torus_ingress``.
       It reads ``route_cfg_write`` (a write of ``PORT``, ``COORD`` or
       ``SIZE`` takes effect) and ``decode_valid`` (stage D decodes a head),
       and fails when a head is decoded in the cycle after such a write. Each
       run prints how many cycles it checked, and the target fails if no run
       checked any. ``config`` writes the routing registers while traffic
       waits.
   * - ``make stream-depth``
     - The ``stream`` run at ``STAGE_DEPTH`` 2 (or another depth given as
       ``STAGE_DEPTH=N``). It prints the rate of one input VC, about 2/3 of a
       flit per cycle at depth 2, without judging it. Every other check of
       the run applies.

Faults found
------------

The runs found two faults in the RTL, both fixed. The flit fields left the
window in which the specification leaves them free: in ``reset`` the first
core reset was sampled at cycle 447, and at cycle 450 ``xbar_flit_valid`` was
low while ``xbar_flit_data`` was not. And a core reset sampled on a single
edge let a picked flit leave in the next cycle, with its credit, while
``link_ready`` was low (``+test=reset +reset_edges=1``, cycle 1646: a tail on
(0, 0) whose head the flush had removed). The valid outputs now stay low
until ``link_ready`` rises, and the specification leaves the fields free over
the same interval.

Own checks of the layout
------------------------

Scripts of the project cover what ``signoff`` does not measure on the layout.
Each is a make target that prints one PASS or FAIL line with its figures, and
it stops with an error on a failure or on a missing input. Each has a fault
twin that plants one fault in a copy of an earlier database and must see its
check fail.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - Check
     - Fault twin
   * - ``make check-vt``
     - SLVT cells as a share of the standard cells, without taps, fillers,
       decaps, tie cells and SRAMs. The counts of each Vt are printed against
       the base aim of 28%, and the check fails above 32%.
     - ``check-vt-fault`` swaps cells of ``3_place.odb`` to SLVT until 33%.
   * - ``make check-clock``
     - Insertion delay and skew of the registers of ``clk_core`` and
       ``clk_axi``, with the SRAM clock pins listed apart, in one session per
       corner with propagated clocks and the SPEF. It fails when the mean
       arrivals of the two clocks differ by more than 30 ps at either corner.
     - ``check-clock-fault`` puts eight buffers ahead of the ``clk_axi`` tree
       of ``4_cts.odb``.
   * - ``make gate-sim``
     - A four-state Icarus run of ``6_final.v`` on the kit's cell models, with
       every flop unknown at the start and both resets held for eight core
       cycles. Every output must stay known after the release, and 19
       registers must read their reset values. The request, release and credit
       fields are left out, because the interface leaves them unspecified until
       their valid rises, and so is ``scan_out``.
     - ``gate-sim-fault`` feeds the flop behind ``link_credit_valid`` its own
       state.
   * - ``make scan-sim``
     - A pattern flushed through each of the 16 chains in shift mode.
     - ``scan-sim-fault`` swaps two flops of one chain.
   * - ``make check-gate-enables``
     - The enable cone of every clock gate in the synthesized netlist
       ``1_2_yosys.v``, traced back through combinational cells to registers
       and ports, must hold no register of the pick loop (eligibility flags,
       registered pick, round-robin pointer, request slots and the column's
       staging tags). The fan-out of those registers is traced forward as
       well and must reach no gate enable. The check fails when a register
       pattern matches nothing or no clock gate is found.
     - ``check-gate-enables-fault`` opens the gate of staging entry 0 of VC 0
       in slice 0 from the pick, the net that loads that slice's ``pop_q[0]``.

You can point a check at another database with ``VT_DB``, ``CLOCK_DB``,
``CLOCK_SPEF``, ``GATE_NETLIST``, ``GATE_ENABLE_NETLIST`` and ``SCAN_DB``. The arrival of the port
registers and a gate-level run started from all ones are judged by
``signoff``. The gate-level run is short and idle, with no traffic after
reset, and its planted fault is an output flop rather than an interior one.
``make signoff`` runs all of these after the sign-off command.

Not covered
-----------

* The outputs of the block during the power-on reset, before the first core
  reset has ended.
* Counter wrap at 2^32, and the exact outcome of a clear and an event at the
  same edge, which the ports cannot tell apart from an edge earlier or later.
* A downstream link going down and its credit returns, which is an output's
  obligation.
* The round-robin order of discard credit returns across VCs, and the refill
  ranking of the read port, which are checked only through order and rate.
* ``STALLS`` is checked only for a VC blocked every cycle and for one head
  waiting for its grant.
* Whether a head is ready is known only in the sweep with two input VCs. In
  other runs a missing release flag is an error only when no other head waits
  at the front of its queue, and a release flag or message below ``ROWLIM``
  with such a head waiting is not judged.
* ``STAGE_DEPTH`` of 2 in any run but ``stream``, and its rate, which is
  printed but not judged.
* Scan.

Mutants on the frozen RTL
-------------------------

On 5e91922, with the testbench of a8d0d97 (every reachable output VC swept
through grant, credits at VC depths 1 and 2, back-to-back one-flit packets,
take-over and release, and heads held while ``ENABLE`` is low with every
lookahead), the mutant check caught 27 of 30 (all) and 17 of 20 (control) at
the committed seed, and 25 of 30 and 17 of 20 at seed 2 (``--seed 2``). The
second is one short of the 85% bar and stays a listed miss. Survivors on the
output VCs (6, v) and (7, v) with odd v cannot be caught from the ports,
because a host lookahead always gives dateline 0 and no route names them.
The survivors on ``next_idle``, the grant term of (2, 3) and, at seed 2,
``f_reach_idle[3]``, ``next_free`` and the ``ready`` compare were neither
caught nor argued. The run table above gives the cycle counts of an earlier
bench; ``stream`` and ``credit`` now take about 37,600 and 33,300 cycles.

In run 20 (``make signoff`` of 1b8517e, the testbench with the check start of
11896c8) the committed seed caught 27 of 30 and 17 of 20. Its survivors were
the ``give_up`` term in the row counter of output VC (0, 2) (number 14),
``send`` of output VC (7, 5) (18), ``next_idle`` (21), and in the control draw
``finish`` of (7, 7) (94), ``row_clear`` of (6, 5) (100) and the ``owned``
term in the grant of (2, 3) (105). Those of (7, 5), (7, 7) and (6, 5) lie on
output VCs that no route names, as above; numbers 14, 21 and 105 were
neither caught nor argued in that run, and are argued below.

At seed 2 on the same RTL and testbench (``signoff run
signoff/torus_ingress.toml --only lock,design,bench,coverage,mutants --seed 2``
on 09cbb9a) the check caught 26 of 30 and 17 of 20, and passed. Survivors: the
reset value of ``xbar_flit_head``'s register in ``xbar_tx`` (10),
``f_reach_idle[3]`` in the eligibility of input VC 3 (17), ``clear`` of output
VC (7, 5) (23), a constant bit of the ``ready`` compare (25), and in the
control draw ``busy_mine`` in the ``stale`` term of (0, 4) (91), ``releasing``
of (5, 7) (95) and ``releasing`` of (3, 4) (96). Number 23 lies on an output
VC that no route names. The others were neither caught nor argued in that run;
25 is caught by the checks below and the rest are argued there.

Two checks were added for these survivors. The output model fails a head that
reaches it fewer than three edges after the broadcast first shows its grant.
The block sees a grant a cycle late through its broadcast register and can
pick the head only in the cycle after that, so an earlier head was picked
before the block owned its output VC. Every run has heads that arrive exactly
three edges after their grant, so a head that skips the wait by a single cycle
fails. The ``stream`` run also ends its sweep from port 6 with the paired
lanes of outputs 0 to 5 in both dateline classes. The block claims the lanes
of one class, another port holds those of the other class, and both input VCs
of each message class queue a head for the held lane of their class. When the
claimed lanes become wanted, each must be given up by a release message within
30 cycles, because a front head is ready only for the output VC that it names.
The sweep adds about 5,900 cycles, so ``stream`` now takes about 43,700.

With these checks the committed seed still caught 27 of 30 and 17 of 20, and
seed 2 caught 27 of 30 and 17 of 20, one more of all than before. The paired
lanes catch the ``ready`` compare at seed 2 (25), which sits on (0, 7). No
drawn mutant reaches the grant check, but it would fail a head that
``next_idle`` of a reachable output VC lets go before its grant is seen.
Survivors on output VCs that no route names are argued above, and every other
survivor is argued below from the specification and from what the mutant
changes. None is left that is neither caught nor argued.

Number 21 at the committed seed makes ``next_idle`` of one output VC follow
its release mark alone. In the netlist the mutated term masks output 6's VC
depth and drives the dateline 1 input of the flag select for lanes 6 and 7, as
the last of output 6's eight copies, so it is (6, 7), which no route names.
This reading of the netlist was not confirmed by simulating the mutant.

Number 105 drops ``!owned`` from the grant term of (2, 3). That term feeds
only ``owned[k] || grant``, which is already 1 whenever ``owned`` is set, so
the mutant changes no register and no output. Its proof did not finish in the
time allowed on the whole design.

Number 14 stops a tail that gives up (0, 2) from clearing its count of packets
in a row, which then holds the count plus one. Ownership ends at that edge,
and the count clears at the next because the output VC is neither owned nor
granted while it is being given up. In that cycle no head can take (0, 2) and
no packet of the block is open on it, so nothing reads the count. The
specification asks only for the count of an owned output VC.

At seed 2, number 10 gives the ``xbar_flit_head`` register a reset value of 1.
The register shows it while the transmit unit's reset leaf is high and for one
edge after, which still ends two edges before ``link_ready`` rises. The
specification leaves every ``xbar_flit_*`` field unspecified from the first
edge that samples ``rst_core_n`` low until ``link_ready`` rises, and outside
that window the bench already checks all of them, data included, whenever the
valid is low.

Number 17 lets a front head of input VC 3 take an owned, idle and wanted
output VC whose count of packets in a row has reached ``ROWLIM``. A tail that
brings the count to ``ROWLIM`` on a wanted output VC gives it up with the
flag, so that state arises only when a write lowers ``ROWLIM`` in the cycle or
two between a tail's release decision and the pick of the head that takes
over. The specification of the time allowed ``ROWLIM`` to be written at any
time but named no edge from which a new value governs the pick. It now names
that edge (Packets in a row), but no run checks the take rule after a
``ROWLIM`` write, and this mutant was not run against the testbench of
de3bc1e.

Numbers 91, 95 and 96 change only the mark that the block keeps on an output
VC that it is giving up, on (0, 4), (5, 7) and (3, 4). With 91 the mark of
(0, 4) also rises in cycles in which the block neither owns nor requests it, and
falls at the next edge unless the broadcast shows it busy with this port. With
95 (5, 7) is never marked when a core reset leaves it busy with this port.
With 96 the mark of (3, 4) drops every other cycle while the broadcast still
shows it busy with this port. The mark blocks only a grant and the pick of a
head at its grant, and both need a request. No request rises while the
broadcast shows the output VC busy with this port, and an output grants only a
request that it has seen, one cycle later at the earliest. By then the request
has already cleared the extra mark of 91. Number 23 lies on (7, 5), which no
route names.

Mutants on the mended RTL
-------------------------

On the RTL of de3bc1e with the testbench of that commit (``signoff run
signoff/torus_ingress.toml --only lock,design,bench,coverage,mutants``), the
committed seed caught 27 of 30 (all) and 18 of 20 (control), and passed. The
survivors are the ``give_up`` term in the row counter of output VC (0, 2)
(14), ``send`` in the credit increment of (7, 5) (18), the hold term of
``next_idle`` (21), and in the control draw ``finish`` in the give-up of
(7, 7) (94) and ``row_clear`` of (6, 5) (100). Number 105 (the ``owned`` term
in the grant of (2, 3), argued above) was set aside and redrawn. Every
survivor is equivalent and is argued below. No test can catch them, so none
was added.

Output VCs that no route names
  A head's dateline bit comes from ``route_class``, which gives 0 for a host
  lookahead before it looks at anything else. A head decoded in D takes it
  from ``u_class_bypass``, and the ring keeps that bit in ``slot_dateline``
  beside ``slot_port``, both loaded by the same push, before the slot can be
  refilled. A raw head takes it at landing from ``u_class_land`` and the
  stored port. A body flit copies ``last_route``, which only head tags load.
  The staging entries, ``last_route`` and the registered flags reset to 0.
  So no valid tag names output 6 or 7 with dateline 1, and a tag whose valid
  is low reaches neither a pick nor a request. A request slot loads its
  dateline from the tag, so ``requested`` and ``grant`` of those eight
  output VCs stay 0 and ``owned`` keeps its reset value of 0.
  ``send_port[o]`` and ``port_sent_lane[o]`` load from the same pick, whose
  ``f_dateline`` is 0 when ``f_port`` is 6 or 7, so ``send`` of those output
  VCs stays 0 as well.

Number 18 makes ``!send[61]`` constant 1, and ``send[61]`` is always 0.
Number 94 makes ``give_up`` of (7, 7) constant 0, and ``finish`` of (7, 7),
which needs ``send[63]``, is always 0. Number 100 makes ``row_clear`` of
(6, 5) constant 0, and ``row_clear`` is read only by ``row_finish``, which
is read only while ``finish`` of (6, 5) is set.

Number 21 sits on (6, 7). In the mutated netlist of this run the stuck term
is formed from the ownership of the output VC whose ``send`` compares
``port_sent_lane`` with 7 and whose credit counter loads
``cfg_vc_depth[41:36]``, output 6's VC depth. It drives the dateline 1 input
at index 6 of the class 3 flag selects of input VCs 6 and 7. The mutant
turns ``next_idle[55]`` into ``!releasing_next[55]``, which reads 1
whenever (6, 7) is free. ``next_idle`` is read only by ``class_idle``, so
only the flags of a front tag that names (6, 7) see it, and no tag names it.
A hand-made copy of the RTL with ``next_idle[55]`` so changed passes all 12
runs.

Each of these four changes, made by hand on one output VC at a time, fails
at least one run on each of the 56 output VCs that a route names, and
survives on exactly the eight (6, v) and (7, v) with odd v. A surviving
``next_idle`` mutant can therefore sit only on one of those eight, which
agrees with the netlist reading. With ``next_idle`` changed on (6, 6), for
example, seven runs fail, ``stream`` with "head on (6,6) 2 cycles after its
grant, before the block can have seen it".

Number 14, the count after a give-up
  Number 14 makes a tail that gives up (0, 2) load its count of packets in a
  row plus one, not 0. The earlier argument still holds, but since de3bc1e
  the count is read in more places. ``next_reach_idle`` and the other row
  flags are formed from ``row_next``, so the ``reach_idle`` register and the
  ``f_reach_*`` flags of the next pick see the higher count as well.

  Let the tail be picked in cycle A and sent to X in A+1. In A+1 ``finish``
  and ``give_up`` are set, so ``owned_next`` is 0 and ``releasing_next`` is
  1. In A+2 the output VC is neither owned nor granted, since the grant
  needs ``!releasing``. ``clear`` is therefore 1, ``row_clear`` forces
  ``row_finish`` to 0, and ``row_next`` is 0 whatever ``finish`` is. From A+3
  on, every register is as it would be without the mutant. In A+2 the extra
  values have these readers:

  * ``row_count`` is read only by ``row_finish``, which ``row_clear`` holds
    at 0.
  * ``reach_idle`` is read only by ``due``, which needs ``owned``.
  * ``f_reach_idle`` is read only by the head term of ``own_ok``. There
    ``idle`` is 0, since ``f_idle`` comes from ``next_idle`` of A+1 and
    ``owned_next`` was 0. ``granted`` needs ``f_free``, and
    ``releasing_next`` was 1.
  * ``f_reach_tail`` and ``f_reach_tail2`` are read only by ``tail_release``
    of a tail on (0, 2) picked in A+2. A body flit or tail at a front belongs
    to a packet whose head took its output VC. The input VC of the tail sent
    in A+1 held (0, 2) until that tail, so no other packet is open on it. A
    dropped tail reaches neither a counter nor a pin, because ``send`` and
    ``xbar_flit_valid`` leave drops out.

  No head takes (0, 2) in A+1 either. The registered pick is that tail with
  ``sent_release`` set, so ``idle`` is 0, and ``f_free`` is 0 because the
  block still owns the output VC.

Check by simulation
  Every drawn survivor was also applied by hand to a copy of the RTL and run
  through all 12 runs, with RTL assertions off as in the mutant check. Each
  copy had a checksum of every output of the block, taken at each core edge.
  With each of the five survivors, and with number 14's change on all 64
  output VCs at once, every run passes and every checksum equals that of the
  design as written. With all 64 output VCs changed, number 14's change is
  exercised 1,472 times: in a tail's give-up, with ``row_finish`` not 0,
  where the design would clear the count. At (0, 2) alone it is exercised
  21 times (16 in ``stream``, 3 in ``credit``, 2 in ``latency``). The same
  checksums differ in 7 of the 12 runs with ``next_idle`` changed on (6, 6).

Revision 1.1
------------

The testbench of revision 1.1 is part of ``eco/wrap.patch`` and is judged by
``signoff/torus_ingress_wrap.toml`` on the patched RTL. The released testbench
stays with the released RTL, and CI runs both (``make function`` and ``make
function-wrap``). Every released run passes unchanged at reset values, where
``WRAP`` is 7. The reference model follows the rules of the section
Dimensions without wraparound of the interface specification. The register run
moves 0x018 out of the unmapped addresses into the reset-value, write-mask and
``ENABLE``-high checks. The new runs are entries of the register run's plusarg,
except ``raw_held_wrap``, which joins the routing run:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Drives
     - Checks
   * - ``wrap_config``
     - ``WRAP`` written while heads wait with ``ENABLE`` low, with ``ENABLE``
       set (SLVERR), after the lock with heads buffered, and across an AXI
       reset and a core reset.
     - Read-back, SLVERR and an unchanged value, routes and drops of the
       waiting heads by the value in force, reset value after a core reset.
   * - ``line_routes``
     - Seven configurations, among them each dimension without wraparound
       alone, two and all three, sizes 1, 2, 3 and 16, and the exact half in
       a ring beside a line; held heads and random packets.
     - Every next lookahead and output VC against the model, drops counted
       in ``ERR_TURNBACK``.
   * - ``line_drops``
     - A line of 4 at nodes 2, 3 and 0, destinations 4 and 15, a lookahead
       onto the missing link decoded in D, refilled after ``ENABLE`` was low
       and queued behind a stalled packet; lines and rings of 2.
     - Packets sent and dropped, credits returned, ``ERR_TURNBACK`` once per
       packet.
   * - ``line_load``
     - The workload with X unwrapped (``WRAP`` 110).
     - 1.0000 flit per cycle in and 0.9965 out, at least 0.99.
   * - ``raw_held_wrap``
     - ``raw_held_route`` with ``WRAP`` written instead: 111 to 110 under
       three staged heads whose ring heads then turn X-, and 111 to 010 under
       three whose ring heads then head onto the missing X+ link.
     - The staged heads keep the lookahead of their refill. The ring heads
       take the new route, or are dropped and counted in ``ERR_TURNBACK``.
   * - ``enable_edge``
     - Port 3 at (3,2,1) with X unwrapped; back-to-back one-flit heads on all
       eight VCs, some onto the missing X+ link, while ``ENABLE`` is written
       low and high in 14 rounds whose write lands one cycle later each round.
     - Every flit, credit and counter against the model, no flit on the
       missing port, ``ERR_TURNBACK`` and the flit and packet counts per VC,
       every credit home.

The check of a received lookahead sits ahead of registers (the plan's section
Revision 1.1), so it reads the next state of ``ENABLE`` and the routing copies
one cycle early. A checker bound into the design (``tb/wrap_check.sv``, run by
``make bench-wrap-check`` over every bench run together with the routing-write
check) compares the design with the rule evaluated where the specification
places it: in every cycle with a head in D, the lookahead that D holds against
the arriving lookahead, ``ENABLE`` and the copies then in force, and at every
landing the same for the refilled head, from the lookahead that the ring held
at the refill's VC as the refill read it (the checker registers it, since the
third structure replaces that lookahead as it loads ``flight_port``; review
row W19). It fails on a mismatch, on a run
without its count line, when no head was turned back in D or at landing, and
when no head onto a missing link reached D as ``ENABLE`` rose or fell. Three
fault cases must fail it: the check without the next ``ENABLE``
(``make bench-wrap-check-fault``), the check with ``ENABLE`` as it stands
(``make bench-wrap-check-fault-edge``), which ``enable_edge`` also catches at
the pins, and the refill check left out (``make bench-wrap-check-fault-read``),
which the bench also catches. A head barred one cycle early as ``ENABLE`` falls is dropped at its
refill anyway, so only the checker sees that case.

On the third structure's RTL (46544a1; the missing ports and port number
formed from the copies, the refill check ahead of ``flight_port``), run in
this session: the bench passed 16 of 16 items; coverage read 100% of lines
and 282 of 283 branches; the mutant check caught 27 of 30 (all) and 17 of 20
(control) at the committed seed, where one mutant fell in the new logic (the
capture check's missing-port select inverted) and was caught, and 27 of 30 and
17 of 20 at seed 2, with survivors only in ``vc_allocator`` and the reset value
of ``xbar_flit_head``'s register. The bound checker saw 22,711 heads in D (577
turned back) and 11,156 landings (412 turned back), 0 mismatches, 15 heads in D
as ``ENABLE`` rose (10 onto a missing link) and 14 onto a missing link as it
fell: the same counts as on the second structure's RTL, whose function the
third keeps. The three fault cases failed the checker with 383 mismatches
(without the next ``ENABLE``), 25 (``ENABLE`` as it stands; its bench also
failed with flits on the missing port) and 402 (the refill check left out; its
bench also failed with requests of a missing output).

The figures below are of the first patch's RTL (run 25); those of the second
patch's RTL are in the run 26 record. On the patched RTL the bench passed 16 of 16 items, coverage read 786 of 786
lines and 286 of 287 branches, and the mutant check caught 27 of 30 (all) and
17 of 20 (control) at the committed seed and at seed 2, with survivors only in
``vc_allocator`` and, at seed 2, the reset value of ``xbar_flit_head``'s
register (run 25's session, ``make function-wrap``; the mutants ran on the
patch before its last edit, which changed one comment line of the testbench,
and the bench passed again on the final patch). No mutant of either draw fell
in the new logic, so the mutant check says nothing about it; the directed runs
above are what test it. The check that nothing is decoded in the cycle
after a routing register write counts ``WRAP`` writes: on the patched RTL and
testbench it checked 266 such cycles with no head decoded, 24 of them after
``WRAP`` writes. It cannot fail for a write left out of the strobe, only for a
decode after one. The
Murphi models abstract a route as an output index chosen on arrival and a
turn-back as one kind of protocol error, so routing and ``WRAP`` do not enter
them; ``make model`` passed all five models again unchanged.
