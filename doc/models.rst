Protocol models
===============

The credit and ownership protocol and the ingress pipeline are model-checked in
Murphi before the allocator RTL is written. There are two models, both at the
smallest size at which requests collide. ``murphi/messages.m`` holds the
messages between this block, a second requesting port and one output.
``murphi/pipeline.m`` holds the pipeline cycle by cycle. Both are checked by
``rumur``.

Running the models
------------------

You need the Debian packages ``rumur``, ``gcc`` and ``coreutils``. The Makefile
includes ``murphi/model.mk``, which gives two targets.

.. code-block:: sh

   make model          # the models as specified, every run must pass
   make model-faults   # each planted fault, every run must be caught

Each run generates C under ``build/model/``, compiles it with
``gcc -O2 -mcx16 -lpthread``, and checks with two threads, a time limit of
five minutes and deadlock detection. A run fails on any error, failed
invariant, deadlock or time-out. To repeat a single run, for example the
pipeline at a staging depth of 2 or a planted fault, call the script that the
targets use.

.. code-block:: sh

   sh murphi/check.sh murphi/pipeline.m pipeline_depth2 pass STAGE_DEPTH=2
   sh murphi/check.sh murphi/messages.m messages_fault1 "at most one owner" FAULT=1

The last arguments overwrite constants of the model in its copy under
``build/model/``. The error trace of a run is in ``build/model/NAME.log``.

Message model
-------------

The message model contains this block (port 0) with two input VCs, a second
port (port 1) with one input VC, and one output VC (o, v) of one output. Every
packet is a head and a tail, all going to (o, v). The model contains:

* the per-block state of (o, v) (FREE, REQUESTING, OWNED, RELEASING), the
  holding input VC, the VC and port credit counters, and the count of packets
  sent in a row while wanted
* the request level, the grant and the wanted flag
* the release flag on a tail and the standalone release message
* the crosspoint buffer of each port, the downstream VC buffer and its credit
  returns, and the port credit returns
* a core reset of this block, after which the output drops the crosspoint
  buffer, closes the open packet with an error tail and releases

Broadcasts travel to each block in a FIFO, so credits and status changes keep
the order in which the output sent them, as a broadcast of fixed latency does.
The block acts on the status levels as a clocked block would (a grant is taken
from the level). A broadcast that a state does not expect stops the run with
an error.

The model takes a pick, its send and the change of ownership as one step. The
restructured pipeline still sends the flit and changes the counters and the
ownership state at one edge, the end of X, so the messages between the block
and the output are the same, only one cycle later. The message model therefore
needs no change. The cycle between the pick and X, where the flags do not yet
show the pick, is the pipeline model's subject.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``VC_DEPTH``
     - 2
     - downstream VC buffer and VC credits
   * - ``XP_DEPTH``
     - 2
     - crosspoint buffer and port credits
   * - ``ROW_LIMIT``
     - 2
     - packets in a row while wanted
   * - ``FIFO_DEPTH``
     - 4
     - broadcasts in flight to one block
   * - ``RESETS``
     - 1
     - core resets of this block in one run

The checks are listed below.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Kind
   * - At most one owner, and a block that is OWNED is the output's owner
     - invariant
   * - No two packets interleaved downstream, an error tail only after a
       port went down
     - error on arrival
   * - Each packet arrives once and in order (a parity per input VC)
     - error on arrival
   * - VC credits conserved (counter, crosspoint buffer, downstream buffer
       and returns in flight add up to ``VC_DEPTH``)
     - invariant
   * - Port credits conserved, no counter above its depth, no overflow of
       the crosspoint or downstream buffer
     - invariant and errors
   * - A requesting port is passed over by at most ``ROW_LIMIT`` + 2 packets
     - bounded wait
   * - From every state, a state with no packet half sent can be reached
     - liveness
   * - No state without a move
     - deadlock detection

Pipeline model
--------------

The pipeline model holds two input VCs of this block and two output VCs of
one output port, and one rule is one clock cycle. It follows the stages in
"Plan of the dateline VC ingress port", section Pipeline, with the control
column and the data slices kept apart. A bypassed flit
goes through I, D, W, A, X and O, and a flit from the ring is chosen in R, read
at the end of M and written into the slices' staging at the end of F.

* The column holds the staging tags (head and route), the ring flags, the
  refill in flight, the eligibility flags and the registered pick. It counts a
  bypass as staged at the end of D and a refill at the end of M.
* The slices hold the data in their write register, the SRAMs, the refill
  data register and their staging entries. They pop at the end of X with
  their own copy of the registered pick, and write the entry that the column
  named, less one when they pop the same VC in that cycle.
* The flags of a front are registered in the cycle before the pick, from the
  next value of every counter and state. A bypassed front is seen from the
  second cycle after D, and a refilled front from the cycle after M.
* The pick is round-robin. A pick on the output VC or port of the registered
  pick needs 2 credits of that counter. A head takes an owned, idle output VC,
  or a free one whose grant the broadcast shows in the pick cycle. It does not
  take the output VC that the registered pick names, except by take-over
  after a tail that kept it.
* The credit counters, the ownership state and the upstream credit register
  follow the registered pick at the end of X. A tail carries the release
  when its output VC is wanted, and an owned, idle output VC that is wanted
  with no front head ready for it is given up by a standalone release. The
  output frees a given-up output VC once its credits are back.
* The refill goes to the VC with the fewest staged flits plus refills in
  flight, from the registers of R. A flit bypasses only with an empty ring,
  no refill in flight, a staging count below ``STAGE_DEPTH`` before the pick
  and the enable set.

The inputs of each cycle are chosen freely: a link flit (none, a good flit or
a protocol error on either VC, sent only with a link credit), one credit
return from the output, the grant or the wanted flag of output VC 0, and the
enable. Every packet is a head and a tail. Input VC 0 sends to either output
VC and input VC 1 only to output VC 1, so the two input VCs share output VC 1
and interleave on the port. Output VC 0 is the one that other ports want, and
the block keeps output VC 1 throughout. The link layer keeps one credit
counter per VC and sends nothing at zero, the credit-based flow control of
"Diseño e implementación de un MPSoC interconectado por una NoC", section
2.3.5. The slices carry each flit's sequence number, counted from the next
flit due out of its VC, so that order, loss and duplication are seen at the
output multiplexer.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``STAGE_DEPTH``
     - 3 (also 2)
     - head staging per VC
   * - ``RING``
     - 3
     - ring entries and upstream credits per VC
   * - ``VC_DEPTH``
     - 2
     - downstream VC credits per output VC
   * - ``XP_DEPTH``
     - 2
     - port credits, shared by both output VCs

All inputs at once do not fit the time limit, so each staging depth is run
twice with the settings below. ``RELEASE_RULE`` is explained under Findings.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - Run
     - ``GRANTS``
     - ``ERRORS``
     - ``ENABLE_LOW``
     - Covers
   * - ``pipeline``, ``pipeline_depth2``
     - 1
     - 1
     - 0
     - grants, releases, take-over and protocol errors, with the enable high
   * - ``pipeline_enable``, ``pipeline_depth2_enable``
     - 0
     - 0
     - 1
     - the enable falling in any cycle, and with it the ring at depth 3

The checks are listed below.

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - Kind
   * - Flits of one VC leave in arrival order, none lost or duplicated, and
       the output multiplexer never reads an empty entry
     - error at X and invariant
   * - Upstream credits are returned exactly once per accepted flit
     - invariant
   * - Staged flits plus the refill in flight stay within ``STAGE_DEPTH``,
       and no staging, ring or SRAM overflows
     - invariant and errors
   * - The slices' staging holds what the column held one cycle earlier, and
       no entry is overwritten or written out of range
     - invariant and errors
   * - The ring data follows its flags, and no ring slot is read before it
       is written
     - invariant and error
   * - A head takes only an owned, idle output VC, a tail only one that its
       input VC holds, and no output VC is given up while the registered pick
       is sent on it
     - error at X
   * - VC and port credit counters never go below zero or above their depth,
       and are conserved
     - errors and invariants
   * - An eligible VC is picked within one round, and an empty VC with a
       ring backlog is refilled within one cycle
     - bounded wait
   * - No state without a move
     - deadlock detection

What the models leave out
-------------------------

* The message model has only one output VC, and in both models every packet
  has two flits. Routing, the dateline and the torus are not modelled.
* The enable is set throughout the message model, so the port credit counters
  that follow the configured depth before the first enable are not covered.
  Configuration changes are not modelled in either model.
* Request levels reach the output without delay. Only this block is reset, at
  most once a run, and the second port never goes down.
* VC credit returns are delivered only to the owner, because every other port
  holds its counter at depth.
* Packet order uses a parity, so the loss of two whole packets in a row from
  one input VC is not seen.
* The pipeline model has one output port with two output VCs, and only
  output VC 0 is granted and given up. The row limit is taken as 1, so a tail
  picked while its output VC is wanted always gives it up, and a take-over
  happens only while the output VC is not wanted. Request slots are not
  modelled, and a grant is offered while a front head names the free output
  VC.
* The rings are 3 entries deep, so the upstream credit loop keeps a VC from
  streaming, and the head latency and the rate are not measured. At
  ``STAGE_DEPTH`` 3 only a low enable sends a flit to its ring, so the runs
  with grants leave the ring unused at that depth.
* At most one credit return comes from the output per cycle, and at most one
  discarded flit's credit waits per VC. The pick is not held back while
  discarded credits wait, and turn-back packets and the core reset are not
  in the pipeline model.
* ``rumur`` liveness is used only in the message model. In the pipeline model
  it took longer than the search itself, and the bounded waits replace it.

Decisions
---------

The following rules were not settled by the specification when the models
were written. The interface specification and the plan now state each of
them. One differs from the models, and the table says how.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule in the models
   * - Core reset
     - ``xbar_port_up`` rises only after every broadcast sent before the
       reset has arrived and none shows an output VC owned by this block.
       The specification instead raises ``xbar_port_up`` on the fifth edge
       and takes every output VC shown busy with this block's port as given
       up until the broadcast shows otherwise. That is safe because the real
       broadcasts are levels registered once at the pins, with no queue, and
       the output forgets a port's requests when its ``xbar_port_up`` falls.
       The message model's broadcast queue is not changed to match, so it
       does not check that rule.
   * - Output grant
     - The output grants round-robin among requesting ports.
   * - Refill priority
     - The read port goes to the VC with the fewest staged flits plus refills
       in flight. A tie goes to the VC of the registered pick, then to the
       lowest VC number.
   * - Refill condition
     - The sum is read from the registers in R, before this cycle's pick, so
       a pick lets its VC be refilled from the next cycle on.
   * - Bypass
     - The ring and staging counts are those at the start of the cycle,
       before this cycle's pick. A flit that meets a refill taking the last
       ring entry goes to the ring.
   * - Row count
     - Each tail picked while wanted is counted. A tail without wanted, or a
       new grant, sets the count to 0.
   * - Release message at reset
     - A standalone release message still in flight when the block is reset
       is dropped, because the output takes ``xbar_port_up`` falling as the
       release.
   * - VC credits in RELEASING
     - The counter keeps counting returns until the output frees the VC,
       and it is loaded with the depth when the state becomes FREE.

Findings
--------

Each finding is a failing case from a model as the specification or the plan
first stood, and each must become a directed testbench run. Each settled
finding has a planted fault that brings it back.

**Release under the registered pick** (settled, planted as ``RELEASE_RULE=0``). Cycles,
with output VC 0 free and wanted by another port:

#. A head of input VC 0 for output VC 0 is at the south pins (I).
#. It bypasses into its empty staging (D).
#. Its flags are formed (W).
#. The grant shows in the broadcast register, and the head is picked in the
   same cycle (A). Output VC 0 is registered as owned and idle.
#. The head is in X, so output VC 0 is marked held only at the end of this
   cycle. The output shows it wanted, and no front head is ready for it,
   because the head has left staging. The block gives output VC 0 up by a
   standalone release in the same cycle.

The head then reaches the output together with the release of its own output
VC, and its tail follows on an output VC that the block no longer owns. The
runs with grants at both staging depths stop on this case in under a
second. The plan keeps a head off the output VC that the registered pick names,
but it states no such rule for the standalone release. The restructured RTL
already has one, because its release term leaves out the output VC of the
registered pick. The plan now states the rule, the model's default is
``RELEASE_RULE=1``, and ``make model-faults`` plants ``RELEASE_RULE=0`` as a
fault (``pipeline_release_rule``).

Directed run: send a head into an empty VC for a free output VC, grant it one
cycle after the request, and show the output VC wanted from the grant on,
with no other head waiting for it. No ``xbar_release_valid`` for that output
VC may come before the packet's tail, and the tail must carry
``xbar_flit_release``.

**Stale grant after a core reset** (``FAULT=4``, and ``FAULT=5`` for the timing
case). Events: a head of input VC 0 of this block requests (X+, VC 2). The
output grants it to this block. This block's core is reset before it has seen
the grant, so the output starts its cleanup and still shows (X+, VC 2) busy
with this block as owner. The reset ends, a new head requests, and the block
takes the busy level with itself as owner as its grant while the output is
still closing the old packet. The next head then goes out with a full credit
counter against a downstream buffer that still holds the old packet. The
settled rule is the core reset decision above. ``FAULT=5`` shows that the block
must also wait for the broadcasts sent before the reset, because the level it
saw during the reset can still be the one from before the grant.

Directed run: request an output VC, reset the core in the cycle after the
grant is broadcast, end the reset at once, and send a head to the same output
VC in the first cycle after ``link_ready`` rises. ``xbar_port_up`` must stay low
until the output shows the VC free, and no flit of the new packet may leave
before a new grant.

**Starvation at the output** (``FAULT=6``). Events: port 1 requests (X+, VC 2)
while this block owns it with heads waiting on both input VCs. This block
sends its packets up to the row limit and releases. The output frees the VC,
this block requests again at once, and the output grants it again, so port 1
waits for ever. The row limit alone does not help, and the settled rule is the
round-robin grant.

Directed run: with the output model, keep heads waiting on two input VCs of
this block for one output VC, and raise a request of another port for it. The
other port must own the output VC after at most 10 packets of this block (the
row limit of 8 after reset, plus the packets sent while the wanted flag is on
its way).

**Refill starvation** (``FAULT=2``). Cycles, with VC 0 and VC 1 of this
block owning their output VCs with credit:

#. With the enable low, one flit of VC 0 and one of VC 1 are written to their
   rings, and a second flit of VC 0 arrives.
#. The enable rises. Both VCs are empty, and the read port goes to VC 0, the
   lower number. VC 1 waits.
#. VC 0 has a refill in flight and VC 1 nothing, but the read port goes to
   VC 0 again. VC 1 waits a second cycle.

With the link feeding VC 0, VC 1 is never refilled and never picked, because
it has nothing staged. The settled rule is the refill priority above, under
which VC 1 is refilled in the second cycle. The fault that first showed this
case gave the read port to the picked VC first. With the registered pick it no
longer starves two VCs, because a VC empties only through its own pick, which
then makes it the VC of the registered pick. The fault now drops the fewest
first order instead.

Directed run: stream VC 0 from its ring at one flit per cycle. Hold the enable
low for the one cycle in which a flit of VC 1 is decoded, so that the flit is
written to VC 1's ring. VC 1's flit must be at the north pins in the fourth
cycle after the enable returns, while VC 0 keeps streaming.

Planted faults
--------------

Every planted fault is caught, which shows that the checks can fail. With two
threads the search order varies, so a fault can be caught by a different error
or a different trace from run to run. Fault 2 of the message model is reported
either by the credit conservation or by the owner check at the output. The
pipeline faults run with ``GRANTS=0 ERRORS=0 ENABLE_LOW=1``, where the open
finding above cannot be reported ahead of them. Faults 5 to 8 belong to the
restructured pipeline.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Error reported
   * - messages
     - 1, grant taken from any busy level
     - at most one owner
   * - messages
     - 2, output frees the VC before its credits are back
     - VC credits conserved, or flit from a block that does not own the VC
   * - messages
     - 3, row limit ignored
     - a requesting port is passed over without bound
   * - messages
     - 4, port up while shown as owner
     - grant to a block that did not request
   * - messages
     - 5, port up before the broadcasts arrive
     - grant to a block that did not request
   * - messages
     - 6, grant without round-robin
     - a requesting port is passed over without bound
   * - pipeline
     - 1, refill without the in-flight term
     - empty VC with a ring backlog not refilled within one cycle, or staged
       plus in flight within STAGE_DEPTH
   * - pipeline
     - 2, read port to the lowest VC with a backlog, not to the fewest
     - empty VC with a ring backlog not refilled within one cycle
   * - pipeline
     - 3, bypass while a refill is in flight
     - slice staging entry overwritten, or head staging overflow
   * - pipeline
     - 4, credit return lost when it meets a send
     - VC credits conserved
   * - pipeline
     - 5, no second credit after a pick on the same output VC or port
     - VC or port credit counter below zero
   * - pipeline
     - 6, head takes the output VC that the registered pick names, kept tail
       or not
     - head takes an output VC that is not owned and idle
   * - pipeline
     - 7, refill counted as staged at the end of R
     - slices' staging one cycle behind the column, or output multiplexer
       reads an empty staging entry
   * - pipeline
     - 8, slices pop with the column's pick, not their registered copy
     - slices' staging one cycle behind the column, or a slice staging entry
       out of range

Results
-------

Runs of ``make model`` on 40e0e3b's plan with the release rule, two threads
each, on a machine shared with place-and-route jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 2,843,632
     - 10,465,574
     - 61 s
     - no error
   * - ``pipeline``
     - 666,901
     - 10,643,644
     - 101 s
     - no error
   * - ``pipeline_enable``
     - 1,124,195
     - 14,095,258
     - 133 s
     - no error
   * - ``pipeline_depth2``
     - 732,321
     - 12,044,605
     - 104 s
     - no error
   * - ``pipeline_depth2_enable``
     - 931,093
     - 12,233,204
     - 113 s
     - no error

``make model-faults`` caught all 15 planted faults: the six of the messages
model, the eight of the pipeline model and ``RELEASE_RULE=0``.

The run with the enable low at depth 3 takes the longest, so it is the first
to time out on a loaded machine. With grants and the enable low together at
depth 3 the model has 1.8 million states and needs about 270 s, too close to
the limit to be run.
