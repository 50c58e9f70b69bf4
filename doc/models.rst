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
pipeline at a staging depth of 3 or a planted fault, call the script that the
targets use.

.. code-block:: sh

   sh murphi/check.sh murphi/pipeline.m pipeline_depth3 pass STAGE_DEPTH=3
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

The pipeline model has two input VCs and runs one rule per clock cycle. The
inputs of each cycle are chosen freely: a link flit (none, a good flit or a
protocol error on either VC, sent only with a link credit), one VC credit return
and one port credit return from the output, whether each VC's output VC is
owned and free for it, and the enable. The model contains the input register,
the discard of protocol errors with the pending counters, the bypass, the ring
write, the refill in flight, the pick and its staging pop, the VC and port
credit counters, and the upstream credit register. Only the stalls and bypasses
of the specification are modelled. The link layer keeps one credit counter per
VC and sends nothing at zero, the credit-based flow control of "Diseño e
implementación de un MPSoC interconectado por una NoC", section 2.3.5. Flits carry a sequence number, counted from
the next flit due out of their VC, so that order, loss and duplication are
seen at every pick.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``STAGE_DEPTH``
     - 2 (also 1 and 3)
     - head staging per VC
   * - ``RING``
     - 3 (also 5)
     - ring entries and upstream credits per VC
   * - ``VC_DEPTH``
     - 2
     - downstream VC credits per VC
   * - ``XP_DEPTH``
     - 2
     - port credits, shared by both VCs

The invariants are: no staging or ring overflow, flits leave in arrival order
with none lost or duplicated, upstream credits are returned exactly once per
accepted flit, staged flits plus refills in flight never exceed
``STAGE_DEPTH``, and both credit counters are conserved. Two bounded waits
stand in for liveness. An eligible VC is picked within one round, and an empty
VC with a ring backlog is refilled within one cycle.

What the models leave out
-------------------------

* Only one output VC, and every packet has two flits. Routing, the dateline
  and the torus are not modelled.
* The enable is set throughout the message model, so the port credit counters
  that follow the configured depth before the first enable are not covered.
  Configuration changes are not modelled in either model.
* Request levels reach the output without delay. Only this block is reset, at
  most once a run, and the second port never goes down.
* VC credit returns are delivered only to the owner, because every other port
  holds its counter at depth.
* Packet order uses a parity, so the loss of two whole packets in a row from
  one input VC is not seen.
* The pipeline model abstracts ownership to one input per VC and cycle, and
  the head latency is not measured.
* The rings are 3 entries deep, so the upstream credit loop keeps a VC from
  streaming. The refill starvation below needs at least 5 entries, so the
  pipeline at depth 2 is also run with a ring of 5.
* ``rumur`` liveness is used only in the message model. In the pipeline model
  it took longer than the search itself, and the bounded waits replace it.

Decisions
---------

The following rules were not settled by the specification when the models
were written. The interface specification now states each of them. Two differ
from the models, and the table says how.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule in the models
   * - Core reset
     - ``xbar_port_up`` rises only after every broadcast sent before the
       reset has arrived and none shows an output VC owned by this block.
       The specification instead raises ``xbar_port_up`` on the fourth edge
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
       in flight, counted after this cycle's pick. A tie goes to the picked VC,
       then to the lowest VC number.
   * - Refill condition
     - The sum is taken after this cycle's pop, so one VC can stream at a
       staging depth of 2.
   * - Bypass
     - The ring and staging counts are those at the start of the cycle. A
       flit that meets a refill taking the last ring entry goes to the ring.
       The specification also lets a flit bypass into a slot that this
       cycle's pick frees, which the pipeline model does not contain.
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

Each finding is a failing case from the model as the specification first
stood. Each has a planted fault that brings it back, and each must become a
directed testbench run.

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

**Refill starvation** (``FAULT=2 RING=5``). Cycles, with VC 0 and VC 1 of this
block enabled and both owning their output VCs with credit:

#. VC 0 has two flits in staging and two in its ring, and VC 1 has one flit in
   its ring and none staged.
#. VC 0 is picked, and its refill takes the read port. VC 1 waits.
#. VC 0 is picked again with a refill in flight, and its refill takes the read
   port again. VC 1 waits a second cycle.

With the link feeding VC 0 at one flit per cycle, VC 1 is never refilled and
never picked, because it has nothing staged. The settled rule is the refill
priority above, under which VC 1 is refilled in the first cycle.

Directed run: stream VC 0 from its ring at one flit per cycle. Hold the enable
low for the one cycle in which a flit of VC 1 is decoded, so that the flit is
written to VC 1's ring. After the enable returns, VC 1's flit must leave within
three cycles while VC 0 keeps streaming.

Planted faults
--------------

Every planted fault is caught, which shows that the checks can fail. With two
threads the search order varies, so a fault can be caught by a different error
or a different trace from run to run. Fault 2 of the message model is reported
either by the credit conservation or by the owner check at the output.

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
     - staged plus in flight within STAGE_DEPTH
   * - pipeline
     - 2, picked VC's refill first (ring of 5)
     - empty VC with a ring backlog not refilled within one cycle
   * - pipeline
     - 3, bypass while a refill is in flight
     - head staging overflow
   * - pipeline
     - 4, credit return lost when it meets a send
     - VC credits conserved

Results
-------

Final runs of ``make model``, two threads each. Every run reported no error.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - messages
     - 2,843,632
     - 10,465,574
     - 45 s
   * - pipeline, ``STAGE_DEPTH`` 2
     - 133,104
     - 4,115,300
     - 23 s
   * - pipeline, ``STAGE_DEPTH`` 1
     - 86,974
     - 2,761,558
     - 15 s
   * - pipeline, ``STAGE_DEPTH`` 3
     - 149,028
     - 4,460,762
     - 23 s
   * - pipeline, ``RING`` 5
     - 991,012
     - 40,382,522
     - 235 s

The run with a ring of 5 uses most of the five-minute limit, so it is the
first to time out on a loaded machine.
