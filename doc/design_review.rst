Design review
=============

The table lists the faults found by reading the plan against the
requirements, each with a concrete case in which the design fails. The fixes
are part of the interface specification and the plan. A row stays open until
the test or run that covers it exists and passes; the status names it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 21 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Ports 1 and 6 each own a VC of output X+ and pick in the same cycle.
       The crossbar has no ready, so two flits reach a link that drains one
       per cycle, and one of them is lost.
     - high
     - Each output keeps a crosspoint buffer per input port. The allocator
       keeps 8 port credit counters, returned by ``bcast_port_credit_*``, and
       a pick needs a port credit.
     - Murphi message model with two ports on one output. Testbench run in
       which the output model checks that no crosspoint buffer overflows.
     - closed: every run of the testbench
   * - R2
     - A host sends 4-flit packets of one class to one destination, so every
       packet needs the same output VC. Releasing it at each tail and waiting
       for every credit costs about nine idle cycles a packet, about 0.31
       flit per cycle.
     - high
     - The block keeps the output VC after a tail, and its next front head
       takes it without a request. R17 gives the release rule.
     - Testbench stream of same-class packets to one destination at 0.99
       flit per cycle or better. Murphi message model with the release flag.
     - closed: ``stream``
   * - R3
     - A core reset hits while the block owns X+ VC 2 with 10 flits still
       downstream. The output frees the VC at once, port 3 takes it with 48
       credits against 38 free slots, and port 3's head follows a packet that
       never got its tail.
     - high
     - ``xbar_port_up`` is a level. The output grants nothing to a port that
       is down, drops its crosspoint buffer, counts those credits as
       returned, closes its open packets with a generated error tail, and
       then frees the VC as usual.
     - Testbench core reset in mid-packet, with the output model checking
       these obligations. Murphi message model with a port going down.
     - closed: ``reset``
   * - R4
     - ``rst_core_n`` rises and the link layer sends a head in the next
       cycle, while the pipelined reset still holds the input register. The
       flit is lost and the VC is left with 47 credits.
     - high
     - New output ``link_ready`` rises only after the last reset stage, and
       the link layer holds its counters at zero while it is low.
       Port-facing valid and ready outputs go low on the first edge that
       samples reset.
     - Testbench run sending in the first cycle after ``link_ready`` rises,
       with an assertion that nothing is sent while it is low.
     - closed: ``reset``
   * - R5
     - ``rst_axi_n`` falls with a read response pending, and ``axi_rvalid``
       stays high for two ``clk_axi`` cycles of reset.
     - high
     - AXI outputs go low on the first edge that samples ``rst_axi_n`` low.
     - Testbench AXI reset with a response pending, and an access in the
       first cycle after the reset.
     - closed: ``reset``
   * - R6
     - After a core reset alone, a head arrives before the configuration is
       written again. It is decoded with coordinate 0 and size 0, and later
       crosses the 15-to-0 wraparound in the lower class, which breaks the
       dateline rule.
     - high
     - While ``ENABLE`` is low nothing bypasses or refills, so every head is
       decoded with the configuration in force. Routing registers accept
       writes only while ``ENABLE`` is low and answer SLVERR otherwise.
     - Testbench traffic before configuration with a wraparound hop.
       Testbench write to a routing register while enabled.
     - closed: ``routing``, ``config``
   * - R7
     - Configuration and counter flops sit behind clock gates that stay
       closed during reset. Their synchronous reset never acts, and control
       outputs are unknown.
     - high
     - Each clock gate passes the clock while its domain's reset is
       asserted.
     - Four-state reset simulation (Icarus). Gate-level simulation started
       from all ones.
     - closed by run 12: ``make gate-sim`` passes on the routed netlist after ``make eco`` (all 20 outputs known in 179 core cycles after reset), and the sign-off command's gatesim, which also starts from all ones, passed 24 of 24 on it
   * - R8
     - VC 3 has one staged flit and no credit. A background refill is
       issued, and in the next cycle, with the first still in flight, a
       second one. The second flit finds no free slot.
     - high
     - A VC is refilled only while its staged flits plus refills in flight
       are fewer than ``STAGE_DEPTH``, and background refills rank the VCs
       by that sum.
     - Murphi pipeline model. Testbench credit stall with a ring backlog.
     - closed: ``credit``, pipeline model
   * - R9
     - VC 2's tail waits for credit while the next packet's head bypasses
       into staging and overwrites VC 2's only request slot. The tail leaves
       on the new packet's output.
     - high
     - The decoded route travels with the staged head, and the output VC
       that an input VC holds is kept apart from its next head's request.
     - Testbench back-to-back packets on one VC to different outputs with
       the tail stalled. Murphi pipeline model.
     - closed: ``contention``
   * - R10
     - Input VCs 2 and 3 both turn into Y+ VC 2, both request, and both
       take the one grant to this port. Two packets interleave in one
       downstream VC.
     - high
     - Ownership belongs to the block, and slots that name one output VC
       count as one request. An owned, idle output VC is taken only by a
       pick, one flit per cycle, and its input VC holds it until its tail.
     - Testbench run with two input VCs turning into one output VC. Murphi
       message model with two input VCs.
     - closed: ``contention``, message model
   * - R11
     - At ``STAGE_DEPTH`` 1 a single streaming VC moves one flit every two
       cycles.
     - medium
     - Depth 1 is stated to miss the throughput target, so the parameter
       moves only between 2 and 3.
     - Testbench stream on one VC at the chosen depth.
     - closed: ``stage``
   * - R12
     - The abstract LEF blocks M7 over the whole strip, so the chip reaches
       the M6 supply pins only at the strip's ends. That gives about 100 mV
       of drop against 21 mV allowed, while an IR check fed at every pin
       reads under 1%.
     - high
     - M7 straps carry the supply pins, so the chip joins them from M8. The
       IR check is fed at the chip's strap pitch, given as power sources.
     - ``signoff`` ir with power sources. The hand-off LEF, showing
       reachable M7 supply pins.
     - closed: the sign-off command's ir check on run 12, fed at the 102
       points of the strap-pitch power sources, read 2.15% on VDD and 2.05%
       on VSS against 3%, and ``make views`` on run 12's routed database
       wrote an abstract LEF with 68 M7 supply straps, none under an
       obstruction (``make views-check``)
   * - R13
     - With SLVT under 20% in the base and 4% of instances for the ECO, the
       ECO cannot recover 28.5 ps on the 1,500 or so cells of the critical
       paths.
     - medium
     - The base flow repairs setup with a 30 ps margin and may use SLVT for
       up to 28% of cells.
     - Run record of the base's SLVT share and slack at 0.941 ns. ECO round
       records.
     - closed: the setup repair after the tree keeps the 30 ps margin (run
       16); the routed base has 8.8% SLVT (run 17), and the ECO recovered the
       step to 941.2 ps with 703 threshold-voltage swaps, 0.80% of the
       instances, leaving 9.6% SLVT (run 18)
   * - R14
     - ``clk_core`` spans the strip (about 280 ps of insertion) and
       ``clk_axi`` only the east end (about 70 ps). Hold between them needs
       about 236 ps of buffers on some 50 bits, and the tree is frozen for
       the ECO.
     - medium
     - The mean arrivals of the two trees are balanced within 30 ps after
       the tree is built, and the flow checks it.
     - Flow check of both mean arrivals after the tree. Clock arrival
       figures at sign-off.
     - closed by run 12: the mean arrivals on the routed block are 4.6 ps apart at SS and 6.6 ps at FF (``make check-clock`` with the flow's SPEF), and the sign-off command's port-skew items passed at every corner in both modes
   * - R15
     - Hold buffers on about 80 inputs of each SRAM, scan hold fixing and
       the tree come to about 7,400 cells before setup repair, against 6,500
       planned.
     - low
     - The line is raised to 9,500 cells, and each SRAM's pin channel
       leaves room for about 400 buffers.
     - Cell counts at placement and after routing in ``runs/``.
     - closed by run 12: 2,002 clock buffers and inverters, 6,110 HB hold cells and 32 scan port buffers, 8,144 in all, within the 9,500-cell line; the hold cells are nearly all at scan inputs
   * - R16
     - Four-node X ring with one message class and the wraparound link from
       node 3 to node 0. At node 1 the ingress from node 0 stages P1's tail,
       which needs X+ lower class and is blocked, and behind it P2's head,
       which is granted Y+ lower class. The upper VC's front head Q also
       needs Y+ lower and waits for P2. P1 waits on node 2's full lower
       ring, which waits on link 2-3 lower, then 3-0 upper, then 0-1 upper,
       which is full behind Q. The torus deadlocks despite the dateline
       classes.
     - high
     - A head requests or takes an output VC only while it is the front
       flit of its staging.
     - Testbench run with a head behind a stalled tail. Murphi message
       model.
     - closed: ``contention``, message model
   * - R17
     - Back-to-back packets on one VC release the output VC at every tail.
       With a depth of 2 the next head is still in flight when the tail
       leaves, so it waits for a full credit drain. With a 40-cycle credit
       loop that gives about 0.09 flit per cycle. The packet limit forces the
       same drain when no other port waits.
     - high
     - The block keeps ownership after a tail and gives it up only when
       another port wants it (``bcast_vc_wanted``), with the tail's
       ``xbar_flit_release`` or with ``xbar_release_valid``. The packet limit
       applies only while the output VC is wanted.
     - Testbench stream at 0.99 flit per cycle or better. Murphi message
       model.
     - closed: ``stream``
   * - R18
     - After a core reset the port number is 0, so the port counts port 0's
       crosspoint credit returns as its own and later overruns its
       crosspoint buffer. The counters also had no load event, so a
       configured depth other than 8 never took effect, and a reload with
       flits outstanding counted their credits twice.
     - high
     - The port credit counters follow the configured depth and ignore
       returns until ``ENABLE`` is first set. From then the port number and
       the output depths are locked until the next core reset.
     - Testbench configuration run.
     - closed: ``config``
   * - R19
     - Body flits that arrive after a core reset in mid-packet are discarded
       and never return their credits. The VC hangs after 48 such flits or
       loses credits for good.
     - high
     - Every accepted flit returns its credit. Discarded flits' credits wait
       in per-VC pending counters and go out in cycles without a pick.
       Overflow flits return none, because the sender had no credit for them.
     - Testbench reset run in which the link layer continues the
       interrupted packet.
     - closed: ``reset``, ``errors``
   * - R20
     - A core reset during an AXI access loses the request, and the slave
       waits forever. An AXI reset leaves the core side holding the old
       answer, which the next access receives.
     - high
     - An access that a core reset interrupts is answered with SLVERR. An
       AXI reset also clears the core side of the handshake.
     - Testbench reset of each domain with an access in flight.
     - closed: ``reset``
   * - R21
     - This block owns (0, 1) with 30 flits downstream when its core is
       reset. The output waits for a release that a port in reset never
       sends, or frees (0, 1) late, after the block has already requested it
       again and taken the stale busy-with-own-port broadcast as a grant,
       with a counter of 48 against 18 free slots.
     - high
     - A falling ``xbar_port_up`` counts as the release. After a core reset
       the block treats every output VC shown busy with its own port as
       given up until the broadcast shows otherwise.
     - Testbench core reset in mid-packet, with the output model freeing
       late.
     - closed: ``reset``, ``stream`` sweep
   * - R22
     - The switch beyond output o resets and flushes 48 flits of (o, v).
       Nothing returns their credits, the counter stays at 0, no tail can
       be sent and (o, v) is never freed.
     - high
     - The output broadcasts a VC credit return for every flit outstanding
       beyond a link that goes down.
     - Stated as an output obligation in the interface specification. The
       block's own side is the ordinary credit return, covered by every
       traffic run.
     - closed: obligation stated; not simulated
   * - R23
     - Front heads of VCs 1 and 2 both name (o, v). Both slots drop at the
       grant. VC 1 takes it and releases it at once to another port. VC 2's
       slot was loaded only when its head reached the front, so it never
       requests again.
     - high
     - A request slot is a level: front head, output VC neither owned nor
       being given up, ``ENABLE`` set.
     - Testbench run with two input VCs wanting one output VC and another
       port competing.
     - closed: ``contention``, ``stream`` sweep
   * - R24
     - While ``ENABLE`` is low every flit goes to the rings. After it is set,
       picks of VCs 0 to 3 take the single read port every cycle, and VCs 4
       to 7, whose staging is empty, are never refilled.
     - high
     - The read port serves a VC with empty staging and nothing in flight
       first, round-robin.
     - Testbench run with traffic before configuration on all eight VCs.
     - closed: ``config``, ``stage``
   * - R25
     - A 48-flit packet on VC 3 is discarded while VCs 0 to 2 are picked every
       cycle. Pending credits go out only in cycles without a pick, so VC 3
       never gets them back.
     - high
     - While a discarded flit's credit waits, no pick follows a cycle with a
       pick.
     - Testbench error run under full load.
     - closed: ``errors``
   * - R26
     - After a core reset ``PORT`` reads 0 until software writes it. A legal
       head with lookahead 0 arriving at the block of port 3 is discarded as
       a turn-back, and a real turn-back with lookahead 3 passes.
     - high
     - The turn-back check is made when the head is decoded into staging,
       which needs ``ENABLE``. The packet is dropped from staging.
     - Testbench error run with traffic before configuration.
     - closed: ``errors``
   * - R27
     - The output frees (o, v) from one port and grants it to this block at
       the edge at which the last credit return of the old owner is
       broadcast. Counting that return lifts the counter to 49.
     - high
     - Returns seen in the grant cycle are ignored, and the output broadcasts
       the last return at least one cycle before a new grant.
     - Output model obligation check in every traffic run.
     - closed: ``credit``
   * - R28
     - One VC streams from its ring with ``STAGE_DEPTH`` 2. Counting staged
       flits before the pick's pop allows a refill only every other pick, so
       the VC moves two flits every three cycles.
     - high
     - The refill rule counts the flits staged after this cycle's pick, plus
       refills in flight.
     - Murphi pipeline model. Testbench stream from a full ring at 0.99 flit
       per cycle or better.
     - closed: ``credit``, ``stage``, pipeline model
   * - R29
     - ``OUTCFG[2]`` sets a VC depth of 0, or ``ENABLE`` is low. A granted head
       for (2, 1) waits for ever, and another port that wants (2, 1) starves,
       because a waiting head blocks the idle release.
     - medium
     - Only a ready head (``ENABLE`` set, VC and port credit above zero) holds
       a wanted output VC.
     - Testbench configuration run with a depth of 0 and a competing port.
     - closed: ``config``, ``stream`` sweep
   * - R30
     - ``ENABLE`` clears right after the output has seen a request. The grant
       arrives while the block no longer requests, so it is never taken as a
       grant or released.
     - medium
     - A raised request waits for its grant whatever ``ENABLE`` does, and the
       grant then makes the output VC owned and idle.
     - Testbench configuration run toggling ``ENABLE`` during requests.
     - closed: ``config``, ``mixed``, ``stream`` sweep
   * - R31
     - With seven other VCs eligible, a head into an empty VC leaves after
       10 to 12 cycles, and a slow grant adds more. The latency table gave no
       conditions.
     - medium
     - The table states its conditions: no other VC eligible, grant one
       cycle after the request.
     - Testbench latency run under those conditions.
     - closed: ``latency``
   * - R32
     - The core reset starts between two ``clk_axi`` edges. ``axi_awready``,
       registered high before, completes a handshake while the core is in
       reset, and the first edge at which an access may complete after the
       reset is not stated.
     - medium
     - A registered ready cannot fall earlier, so a transfer taken in that
       window is answered with SLVERR and not carried out; the register
       file's own reset starts later. The first edge at which a handshake can
       complete after each reset is stated.
     - Testbench reset runs with an access in the first allowed cycle.
     - closed: ``reset``
   * - R33
     - Three outcomes were open: whether the tail that reaches ``ROWLIM`` is
       counted, a sequence error on a full VC, and a response already shown
       on R when the core reset starts.
     - medium
     - The tail is counted, overflow is checked first and changes no packet
       state, and a presented response is kept.
     - Testbench configuration, error and reset runs.
     - closed: ``config``, ``errors``, ``reset``
   * - R34
     - Port-facing valid outputs go low on the first edge that samples
       ``rst_core_n`` low, so the reset pin drives flops up to 176 um away,
       against the rule that every port lands on a flop next to its pin.
     - low
     - The reset pin is the stated exception, timed by its 50% input budget.
     - Sign-off timing of ``rst_core_n``.
     - closed: on run 17's closed block ``rst_core_n`` reaches one register,
       ``reset_pin`` at the east end, and the tree of registers after it
       reaches the rest (``scripts/report_reset_paths.tcl`` with the
       sign-off parasitics: setup +241.0 ps at SS, hold +42.0 ps at SS and
       +27.9 ps at FF)
   * - R35
     - Derived figures were inconsistent: payload spare stated as 32% and
       36% where it is 36% in both revisions, and the ECO share of touched
       instances taken from 48,000 cells.
     - low
     - The plan gives one spare figure and takes instance counts from the
       routed database.
     - Plan text and ECO round records.
     - closed: plan corrected
   * - R36
     - A write of ``CTRL`` = 0 answered OKAY is followed by a write of
       ``COORD``. Whether that is refused depends on an edge that was not
       stated.
     - low
     - A write takes effect at a ``clk_core`` edge before its B response.
     - Testbench register run.
     - closed: ``registers``
   * - R37
     - The SRAM has a typical view only. A 10% late derate leaves hold at
       the fast corner optimistic, since the macro's clock-to-output is
       faster there.
     - low
     - The fast corner derates the macro early by the kit's fast-to-typical
       cell delay ratio.
     - Sign-off hold at the fast corner. The ratio is 0.71, the mean FF to TT
       ratio of the kit's RVT flop clock-to-Q tables (``make
       eco-liberty-ratio``). On run 12's routed database it moves the worst
       hold of the 4,512 SRAM-launched endpoints at FF from +176.4 ps to
       +119.5 ps.
     - closed: run 17's sign-off passes hold at FF in both modes with the
       derate in the constraints
   * - R38
     - The link layer's own pin order is given nowhere, so the south pins
       cannot follow it.
     - low
     - The block defines the pin order and hands it over; the link layer
       follows it.
     - Pin order file in the hand-off views.
     - closed: ``make views`` writes the pin order (edge, layer and offset
       of every pin), and ``make views-check`` matches it against the LEF and
       the flow's pin order on run 12's routed database
   * - R39
     - The restructured pipeline stated ``STAGE_DEPTH`` 3 for throughput
       while the size and outline figures were still those of depth 2. At 2
       a single-VC stream runs from its ring at two flits in three cycles.
     - high
     - ``STAGE_DEPTH`` is 3. The size estimate and the outline are taken again
       from the synthesis of the restructured RTL.
     - Single-VC stream at 0.99 flit per cycle at depth 3, and its rate
       reported at depth 2. Plan size table from that synthesis.
     - closed: run 15 (5e91922, outline of f7f5958) and the bench's
       ``stream`` at 1.000 flit per cycle; 0.667 at depth 2
       (``make stream-depth``)
   * - R40
     - The plan did not say when a refilled flit becomes eligible. Flags
       formed one cycle after its tag would cycle a slot in four cycles, 0.75
       flit per cycle at depth 3.
     - high
     - The flags registered at the end of M include the refilled flit.
     - Single-VC stream from the ring at 0.99 flit per cycle. Murphi pipeline
       model with the refill timing.
     - closed: bench ``stream`` at 1.000 flit per cycle on 5e91922, and the
       pipeline model
   * - R41
     - Flags taken from the counter register rather than its next value let
       two picks through on one VC credit, or on one port credit from two
       input VCs, and the counter wraps.
     - high
     - Every flag is formed from the next value of its counter, and a pick on
       the registered pick's output VC or port needs the flag for at least 2.
     - Testbench credit run with a VC credit and a port depth of 1. Murphi
       pipeline fault with the correction dropped.
     - closed: bench ``credit`` with VC depths 1 and 2 on every output VC
       (a8d0d97), and the pipeline model's fault 5
   * - R42
     - A tail that keeps its output VC leaves it held until the registered
       pick's update, so the next head on that output VC waits one cycle. A
       stream of L-flit packets runs at L/(L+1).
     - high
     - Take-over: a front head may take the output VC in the cycle after a
       registered tail that kept it, with the flag for at least 2 VC credits.
     - Same-class stream at 0.99 flit per cycle with short packets, from one
       input VC and from two.
     - closed: bench ``stream`` with one-flit packets taking over on one
       output VC (1.000 flit per cycle); the row count of a take-over was
       fixed on the way (f4718bc)
   * - R43
     - A grant term read straight from the broadcast would let a stale
       ownership after a release or a core reset, or a second head after the
       first took the output VC, through.
     - high
     - The grant term counts only while the head's request slot is up and
       the block's registered state shows the output VC neither owned nor
       being given up. The interface specification's grant, release and
       reset rules apply unchanged.
     - Testbench contention and reset runs, whose output model checks that
       every flit is sent on a granted, unshared output VC.
     - closed: bench ``contention`` and ``reset`` on 5e91922, with the
       output model's ownership checks, and the messages model
   * - R44
     - Downstream credits across owners looked undefined when the plan is
       read alone.
     - low
     - The interface specification's Downstream credits and What the outputs
       must do sections define them (counter at depth while not owned, last
       return broadcast before a new grant). The plan now points there.
     - Testbench output model.
     - closed: plan text
   * - R45
     - An output going down looked unconnected to the block's state when the
       plan is read alone.
     - low
     - An output frees an output VC only after the owner's release or the
       owner's ``xbar_port_up`` falls, and a flushed link returns its VC
       credits (What the outputs must do). The block needs no drain path.
     - Testbench output model.
     - closed: plan text
   * - R46
     - The depth of the core reset tree and which slice copies it reaches
       were not stated.
     - medium
     - Every valid and state register, the slices' control copies included,
       is reached through a tree of equal depth. Port credit returns are
       ignored until the first ``ENABLE`` after a reset (R18).
     - Testbench reset run with a pick registered, a refill in M and a
       packet half sent. Four-state reset check.
     - closed: bench ``reset`` and ``make xcheck`` on 5e91922
   * - R47
     - A refilled head needs its output VC's dateline bit as well as its
       lookahead, and the refill path has no decoder.
     - high
     - The dateline bit is formed in R from the stored lookahead and the
       configuration copies.
     - Testbench run with heads that cross a wraparound link, bypassed and
       refilled.
     - closed: bench ``dateline`` on 5e91922 (896 bypassed, 448 held and
       448 queued heads, every case of the dateline table on each path);
       three planted faults in the refill's dateline bit fail it
   * - R48
     - The pick's wire to the slice copies leaves the control column in the
       pick cycle.
     - medium
     - Budgeted: it has the rest of the cycle for at most 130 um. Placement
       runs report the path.
     - Placement run record with the ten worst paths by group.
     - closed on the routed block: the worst path at 941.2 ps after
       placement (run 15, -28.5 ps on the slices' copies of the pick); after
       routing the misses lay on the pick loop inside the column (-31.4 ps at
       969.7 ps, run 17), closed by ``make close`` at 969.7 ps and by the ECO
       at 941.2 ps (run 18)
   * - R49
     - A bypass and a refill of two VCs can write the slices' staging in one
       cycle.
     - high
     - Two registered write descriptors per slice.
     - Sustained workload with mixed traffic, and the RTL assertion that
       slices and column agree one cycle later.
     - closed: bench ``workload`` on 5e91922 with the RTL assertion that the
       slices follow the column one cycle later
   * - R50
     - The list of behaviour that the Murphi pipeline model follows was too
       short to find R41 to R43.
     - medium
     - The plan lists every stall, bypass and forwarding term, and the model
       follows that list.
     - ``make model`` with planted faults for the correction, the head rule
       and the refill timing.
     - closed: ``make model`` passes at depths 3 and 2, and ``make model-faults``
       catches faults 5 to 8 and ``RELEASE_RULE=0``
   * - R51
     - Gating of the column's staging tags was not stated, and a gate there
       would take an enable from the pick.
     - medium
     - The column's tags are not gated.
     - Netlist check that no clock gate enable is in the pick's fan-out.
     - closed: ``make check-gate-enables`` on the netlist of 5e91922 (136
       clock gates, none of whose enable cones reaches one of the 468
       pick-loop registers); its fault twin opens one staging gate from the
       pick and is caught
   * - R52
     - A head granted and picked in one cycle leaves its output VC idle in
       the registered state during X. With the output VC wanted and no other
       head ready, the standalone release gives it up while the head goes
       out, and the tail follows on an output VC the block no longer owns.
       Found by the Murphi pipeline model at both depths.
     - high
     - The standalone release never gives up the output VC that the
       registered pick names (the RTL's release term leaves it out).
     - Murphi pipeline model, with the fault planted as ``RELEASE_RULE=0``.
       Directed testbench run ``wanted_at_grant``: heads into empty VCs
       with the output VC wanted from the grant on.
     - closed: ``make model`` and bench ``wanted_at_grant`` on 5e91922; the
       planted fault (the release term without the registered pick) fails
       it with a release of an output VC the block does not own

Revision 1.1
------------

The plan of the wraparound enable and its functional ECO was read for faults at
limits, errors and mode changes, and for the hazards of the ECO itself. W1 to W5
come from that reading; W6 to W13 are the other faults that the change can
bring; W14 and W15 were found in run 25, W16 to W18 in run 26, W19 in the
third structure's design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 21 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - X is a line of 4. A head at x = 2 with destination 5 gets X+ as its
       next lookahead, and at x = 3 that hop crosses the missing link, so the
       head leaves by an uncabled port and blocks its input VC or is lost
       uncounted. A neighbour with another ``WRAP`` does the same with a
       destination in range.
     - high
     - A lookahead onto a missing link is a protocol error, dropped with its
       credits and counted as a turn-back, in both places that read a
       received lookahead. Every switch holds the same ``WRAP``, changed only
       while the network is drained.
     - Bench runs with destinations 4 and 15 on a line of 4 and with a head
       at the line's end whose lookahead names the missing link, on the
       decoded and on the refilled path.
     - closed: bench ``line_drops`` passes on the patched RTL (decoded and
       refilled paths, lines of 4 and 2, destinations 4 and 15), and the
       bench and gate-level simulation pass in the sign-off of revision 1.1
       in run 28 (SIGNOFF PASS)
   * - W2
     - The released register run reads 0x018 as unmapped and expects SLVERR,
       which the patched RTL answers with OKAY and 0x7.
     - medium
     - 0x018 is the one difference at reset values. The patched testbench
       moves it into the reset-value, write-mask and ENABLE-high checks; the
       1.0 testbench stays with the 1.0 RTL.
     - Register run of the patched testbench on the patched RTL; the 1.0
       bench on the 1.0 RTL in CI.
     - closed: the patched register run passes on the patched RTL, and
       CI runs the 1.0 bench on the 1.0 RTL
   * - W3
     - Logic copied from a fresh synthesis of the patched RTL brings new
       names for gates that did not change, so the touched count takes each
       as added and removed, and the 1% (877 instances) is gone before any
       closing round.
     - high
     - The change is logic added beside the old netlist, and every other cell
       keeps its name; ``equiv`` against the patched synthesis proves it. A
       trial patch is counted first.
     - ``equiv`` on the trial patch and on the revision; ``make
       wrap-touched``.
     - closed: the third structure adds 301 instances and renames none;
       with its closing rounds ``make wrap-touched`` counts 560 of 87,749
       (0.64%) and ``equiv`` passes (run 28). Runs 25 and 26 had reached
       3,677 and 1,830 (2.09%) with their rounds
   * - W4
     - The timing ECO's rounds read the base's extraction and copy the
       base's synthesized netlist. On the patched database the new nets have
       no parasitics and rerouted ones stale values, ``equiv`` would compare
       with the frozen RTL, and a 15 ps hold margin everywhere would rework
       paths that the change never reached.
     - high
     - The closing round extracts its own input database, ``files.synth`` is
       the patched synthesis, and the 15 ps hold margin applies only at the
       register inputs that the patch reaches.
     - Round record with its own extraction; ``equiv`` and ``rtl`` on the
       revision; sign-off timing.
     - closed: in run 28 each round extracted its own input, kept the
       15 ps only at the 24 inputs that the patch reaches, ``files.synth``
       is the patched synthesis (``equiv`` passes), and sign-off timing
       passed (setup +10.1 ps, hold +7.6 ps at FF)
   * - W5
     - The patch's detailed route, run in a judging lane beside the base's
       sign-off command, peaks near 35 GB of 48 GB, and a third ``--record``
       writer breaks the stagger of the other two.
     - medium
     - ``make signoff`` builds revision 1.1, route included, before the
       judging lanes start, and starts the three sign-off commands half an
       hour apart.
     - The release run of ``make signoff`` and its stage times.
     - closed: run 28 built revision 1.1 and its detailed route (peak
       35.9 GB) before the lanes, started the three commands at 11:28, 11:58
       and 12:28, and every step passed
   * - W6
     - ``WRAP`` is written while traffic waits, and the decoder's copy still
       holds the old value when the next head is decoded.
     - high
     - The copy loads the register file's next state, as the other routing
       copies do, so it equals ``WRAP`` in every cycle, and ``WRAP`` is
       writable only while ``ENABLE`` is low.
     - Bench run writing ``WRAP`` with ``ENABLE`` set (SLVERR, no change)
       and the routing checks after each write.
     - closed on RTL: bench ``wrap_config`` (writes with ENABLE set
       answered SLVERR, value kept, routing unchanged)
   * - W7
     - A head is decoded in the cycle after a write of ``WRAP`` and takes the
       old direction.
     - medium
     - Nothing is decoded while ``ENABLE`` is low, and the write needs it
       low. The bound check that nothing is decoded in the cycle after a
       routing register write counts ``WRAP`` writes.
     - Bench run that writes ``WRAP`` with the bound check attached.
     - closed on RTL: ``scripts/bench_variant.sh route-cfg`` on the
       patched RTL and testbench checked 266 cycles after a routing
       register write with no head decoded; 24 of them follow WRAP
       writes (they drop out when WRAP is taken out of the strobe)
   * - W8
     - On a line of 2, node 1 receives a head from node 0 whose lookahead is
       either its own port (a turn-back) or the missing X+ link, and could
       count it twice or not at all.
     - medium
     - The missing link becomes the own port number, so the head is one
       turn-back and counted once.
     - Bench run of a turn-back on a size-2 line.
     - closed on RTL: bench ``line_drops``, line of 2 at nodes 0 and 1
   * - W9
     - A head buffered while ``ENABLE`` is low is refilled after ``WRAP`` was
       written, and only the decode in D checks the missing link, so it
       leaves onto the missing link.
     - high
     - The refilled head is checked again as it lands, with the ``WRAP`` in
       force then.
     - Bench run with heads buffered before ``WRAP`` is written, then sent.
     - closed on RTL: bench ``wrap_config`` and ``line_drops``, heads
       buffered with ENABLE low and refilled after WRAP was written
   * - W10
     - The netlist patch reads a net that no longer means what the RTL
       names, after synthesis merged or buffered it.
     - high
     - The nets are found by function on the routed revision's netlist, the
       finder fails when a target matches nothing, and ``equiv`` proves the
       result.
     - ``make wrap-find`` and its fault twin ``make wrap-find-fault``;
       ``equiv``.
     - closed: ``make wrap-find`` found all 17 targets on the ECO
       revision, ``make wrap-find-fault`` caught the merged select,
       ``equiv`` passed (run 25)
   * - W11
     - A new register joins a scan chain and flips the polarity of the rest
       of that chain, or a moved load carries the patched value into a scan
       input.
     - medium
     - The new register joins after a neighbour and the chain list is
       rewritten; a moved buffer that feeds a scan input stops the patch.
     - Scan shift simulation on revision 1.1 with its chain list.
     - closed on the patch: ``make scan-sim`` on run 26's patch shifts 16
       chains of 13,189 flops; its first try caught chain headers that the
       patch had not counted up, which ``eco/wrap_eco.tcl`` now does
   * - W12
     - A closing round swaps or resizes a clock tree cell, or the legalizer
       moves one.
     - high
     - Every cell but the new ones is locked while the new cells are
       legalized, and the round keeps every cell on a clock net.
     - ``make wrap-clock`` and its fault twin ``make wrap-clock-fault``;
       ``[frozen]`` clock tree.
     - closed on the patch: ``make wrap-clock`` (1,883 cells unchanged),
       its fault twin, and ``frozen`` clock tree (run 25); the closing
       round is not yet run
   * - W13
     - ``files.synth`` of the new configuration names the base's synthesized
       netlist, so ``equiv`` compares the patched layout with the unpatched
       RTL.
     - high
     - ``files.synth`` names ``make wrap-synth``'s netlist, and the rounds
       copy that netlist into their results.
     - ``equiv`` on the revision, and seen to fail on the unpatched
       placement.
     - closed: ``equiv`` passes against the patched synthesis and fails
       on the unpatched placement (1,487 registers differ)
   * - W14
     - The patch forms the ports onto a missing link from the routing copies
       and replaces the lookahead in front of the released decoder, in x1
       cells that take over buffered nets, so the D stage gains about 500 ps
       and setup reads -650.0 ps at 941.2 ps.
     - high
     - Keep the missing ports and the own port number in registers loaded
       from the register file's next state, so that only a select and a
       multiplexer stand in front of the decoder, and size each cell that
       takes over a register's loads to the drive that it replaces.
     - Closing round record of the second patch; sign-off timing.
     - closed with W16: the second structure (run 26) read -299.2 ps before
       its round; the third (run 27) signs off at +5.8 ps
   * - W15
     - The closing round's list of the inputs that the patch reaches holds
       the database's escaped names, which ``get_pins`` reads as patterns,
       so the 15 ps hold margin reached 1 of 1,498 pins.
     - medium
     - Find the pins through the database, not by pattern, and stop the
       round when a listed pin is not found.
     - The round's log line of the pins that keep the margin.
     - closed: run 26's round resolved 364 of 364 listed pins, and stops on a
       pin that it cannot find
   * - W16
     - The second patch's missing-port and port-number registers stand beside
       the register file, 250 um from their readers, so the landing
       lookahead's early term arrives 245 ps after ``flight_port``; the
       refill check follows the late refill select; and the patch's taps and
       the whole-block reroute slow the released decoders by about 100 ps.
       Setup reads -299.2 ps.
     - high
     - Form the missing ports and port number from the routing copies beside
       the rings, check each ring's read port before the refill select (a
       probe found the read ports of six VCs as nets; those of VCs 4 and 7
       are merged into the select and need another form), tap critical
       registers through one buffer, and route only the touched nets.
     - Closing round record of the third patch; sign-off timing.
     - closed: the third structure (run 27) forms both terms beside the copies,
       checks each ring's read port before the refill select (VCs 4 and 7 as
       two halves, selected by the one-hot pick), reads the decoders' own
       compares and taps shared nets; placed, it reads -8.4 ps on 2
       endpoints with the revision's parasitics on untouched nets, and passes
       ``equiv``. Routed (a whole-block retry of the detailed route) it read
       -136.1 ps on 27 endpoints; two closing rounds reached +5.8 ps at 0.71%
       touched, and the sign-off command gave SIGNOFF PASS (29 passed, setup
       +5.8 ps, hold +6.9 ps at FF) after a slew pass on one patch driver.
       Closed on run 27's database; no release run yet
   * - W17
     - The patch script was edited while OpenROAD ran it, and OpenROAD reads
       a script as it runs, so run 26 stopped after saving the database and
       before writing the chain list, DEF and netlist.
     - low
     - Never edit a flow script while a run uses it; the missing files were
       written from the saved database and the chain list checked against
       the netlist's scan connections.
     - Run 26 record.
     - closed: the run's files were completed and checked; a release run
       writes them in one pass
   * - W18
     - The second patch checks the lookahead ahead of slice 0's input
       register, one cycle before D. A check that read ``ENABLE`` as it stands
       instead of its next state would pass a head that reaches D in the cycle
       ``ENABLE`` rises onto the missing link, and a probe showed that every
       test of the time passed such an RTL.
     - high
     - The check reads the next state of ``ENABLE``. The run ``enable_edge``
       puts heads onto the missing link into D at both edges of ``ENABLE``,
       and the bound checker compares every head in D with the rule.
     - ``make bench-wrap-check`` and its fault cases
       ``bench-wrap-check-fault`` and ``bench-wrap-check-fault-edge``.
     - closed on RTL: 10 heads onto a missing link reached D as ``ENABLE``
       rose and 14 as it fell, 0 mismatches; the edge fault case fails the
       checker (25 mismatches) and the bench (8 flits on the missing port)
   * - W19
     - The third structure replaces a barred head's lookahead as it is
       loaded into ``flight_port``. The bound checker took the stored
       lookahead at a landing from ``flight_port``, which then already holds
       the replaced value, so a check that barred a head wrongly would pass
       it.
     - medium
     - The checker registers the ring's read port at the refill's VC as the
       refill reads it and judges the landing from that stored lookahead.
     - ``make bench-wrap-check`` and its fault case
       ``bench-wrap-check-fault-read`` (the check left out as a head is read).
     - closed on RTL: Verification, section Revision 1.1

After release 1.1
-----------------

These faults were found in the released design by working cases through the
interface specification and the constraints. F1 to F3 and F7 are RTL faults of
every revision, mended in the RTL and in revision 1.1's patch; F4 to F6 are
faults of the constraints, the IR check and the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 21 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Input VCs 4 and 5 send back-to-back packets on output VC (0, 4),
       which another port wants, and ROWLIM is written below the count. In
       the first cycle after the write, the standalone release compares the
       count with the new limit while the pick's flags carry the old one, so
       the block releases (0, 4) and sends a head on it in the next cycle.
     - high
     - The release reads a register loaded with the pick's own limit term,
       and the take-over limit of the tail release is registered too, so a
       written ``ROWLIM`` reaches picks and releases in the same cycle.
     - Testbench run ``rowlim_write`` (48 writes swept over the pick of VC
       0), with the output model's check that no flit leaves on an output VC
       after the block gave it up.
     - closed on RTL: fails on 5e91922 (assertion, and 16 flits after a
       release), passes on de3bc1e
   * - F2
     - Heads decoded in D wait in their ring while ``COORD`` is written
       between two periods of ``ENABLE``. At refill they take the dateline
       bit from the new coordinates (and in revision 1.1 the missing-link
       check from the new ``WRAP`` and ``COORD``), so a packet crossing the
       wraparound link keeps the lower class, or is dropped as a turn-back.
     - high
     - The ring keeps the dateline bit decided in D for each slot. Only a
       raw head, buffered while ``ENABLE`` was low, is routed and checked
       for a missing link at refill.
     - Testbench runs ``held_route`` (base and 1.1) and ``line_held_route``
       (1.1); the bound checker of revision 1.1 compares each landing of a
       decoded head with D's route.
     - closed on RTL: fails on 5e91922 (three heads on (0,0) for (0,1);
       three heads dropped in 1.1), passes on de3bc1e
   * - F3
     - A head is staged behind one that is picked with its grant in the
       cycle before ``ENABLE`` falls. The request slot loads the new front
       and keeps itself up on the old request, so a request rises with
       ``ENABLE`` low and the output VC is granted while traffic is stopped.
     - medium
     - A slot that loads the next front after a pick rises only with the
       next state of ``ENABLE`` set.
     - Testbench run ``request_enable``, and a check at the pins in every run
       that no slot rises after an edge that left ``ENABLE`` low.
     - closed on RTL: fails on 5e91922, passes on de3bc1e
   * - F4
     - The SRAM's typical view was derated late by 10% at SS, so its
       clock-to-output read 239.8 ps where the kit's SS to TT ratio gives
       about 320 ps, and every SRAM-launched path at SS was optimistic.
     - medium
     - The late derate at SS is scaled by the kit's RVT clock-to-Q ratio,
       1.48, as the early derate at FF is by 0.71 (354.9 ps at SS).
     - Sign-off setup at SS on the layouts of the mended RTL, and ``make
       sram-paths`` for the SRAM-launched endpoints.
     - closed for the base and the 1.0625 GHz revision: SIGNOFF PASS in run
       30, SRAM-launched endpoints worst +97.9 ps and +100.5 ps at SS
       (revision 1.1 +96.3 ps); open for revision 1.1, which fails its
       sign-off on other checks
   * - F5
     - The IR check's feed points were those of the 370.44 x 70.2 um
       outline, with none east of x = 365 um and none on the fourth VDD row
       of the delivered floorplan, so the drop read was an upper bound.
     - low
     - ``make power-sources`` writes the points from the delivered
       floorplan, and ``make power-sources-check`` in ``make signoff`` fails
       when they differ from the routed database's M7 supply pins.
     - ``make power-sources-check`` and its fault case on the earlier
       outline's points.
     - closed: the check passes on the floorplan of de3bc1e and fails on the
       earlier points
   * - F6
     - The function constraints handed over took the period from
       ``CORE_PERIOD_PS`` and else 969.697 ps, so read as delivered they timed
       the 1.0625 GHz revisions 28.5 ps slow.
     - medium
     - ``make views`` writes each revision's period into the function
       constraints that its views carry, and ``make views-check`` fails when
       it differs from the period in the manifest.
     - ``make views-check`` and its fault case ``period`` in
       ``make views-check-fault``.
     - closed on the views of run 30, which carry 969.697 ps, 941.176 ps and
       941.176 ps and pass the check, and the fault case fails it; revision
       1.1's views are of a layout that fails its sign-off
   * - F7
     - Heads buffered while ``ENABLE`` was low are refilled into staging,
       where they take their output VC, and ``COORD`` is written between two
       periods of ``ENABLE`` while they wait. Slice 0 decoded a raw head's
       lookahead only when it was sent, from the copies of that cycle, so
       the head left with the output VC of one configuration and the
       lookahead of another.
     - high
     - Slice 0 registers a raw head's header as it lands and decodes it in
       the next cycle from copies of the routing registers held two cycles
       behind the column's, the copies that formed its output VC. The result
       replaces the entry's lookahead, or goes to the output register if the
       head is sent in that cycle.
     - Testbench runs ``raw_held_route`` (``COORD``) and ``raw_held_size``
       (``SIZE``) in both revisions, ``raw_held_wrap`` (``WRAP``, one case
       rerouted and one dropped) in revision 1.1.
     - closed on RTL: each case fails on eaa8642 with the staged heads'
       lookahead of the new configuration, and passes on 035d789 with the
       testbench of a3f67a9. Base and 1.0625 GHz layouts signed off in run
       30; revision 1.1's patch of it fails equivalence there
