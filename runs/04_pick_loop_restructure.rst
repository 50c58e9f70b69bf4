Pick loop restructure
=====================

This run tried to take the pick loop out of the critical path in the RTL, and
was not merged. It started from commit 44c05f5 and ran the flow through
detailed placement in its own variant folder (``FLOW_VARIANT=rtl3``), with the
same outline, constraints and placement settings as run 02.

Change tried
------------

The allocator computed each input VC's eligibility one cycle early, for the
next front with and without a pop and for the three cases of this cycle's
send (none on its output port, one on another VC of that port, one on its own
VC). Each output VC got a "keep" and a "spend" next state, so the one-hot pick
only selects among precomputed values. The nine possible refill choices (one
per pick and one for no pick) were computed from registered state and
selected by the pick. The broadcast pins fed the next-cycle terms directly, so
the latency stayed at 5 and 4 cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 44c05f5 (run 02)
     - Restructured
   * - Setup WNS at floorplan, ideal wires, 969.7 ps
     - -139.9 ps
     - +0.1 ps before the scan swap, -13.4 ps after
   * - Setup WNS / TNS placed, 969.7 ps
     - -322.7 ps / -1,392,917 ps
     - -240.1 ps / -338,195 ps
   * - Setup WNS / TNS placed, 941.2 ps
     - not run
     - -268.6 ps / -497,147 ps
   * - Synthesized cells
     - 52,896
     - 63,394
   * - Synthesized area
     - 10,230 um2
     - 11,513 um2

A cycle-by-cycle comparison of every output against the committed RTL, over
28 runs of the testbench at staging depths 2 and 3, found no difference. The
testbench itself failed all nine reset runs at cycle 447 ("flit on (o,v) that
the block does not own"). The restructured top gates ``rst_core_n`` after the
output flops, so an output falls at the input's own edge rather than at a
clock edge. That breaks the interface specification's rule that every output
is driven from a flip-flop, and the comparison, which samples at clock edges
only, cannot see it.

The worst placed path now starts at the configuration::

   Startpoint: u_csr.cfg_size_m1[6]$_SDFFE_PP0P_
   Endpoint: u_alloc.g_select[7].terms[2]$_SDFF_PP0_
      62.6   62.6 ^ u_csr.cfg_size_m1[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     ...
      38.2 1155.6 v _110866_/Y (AO33x2_ASAP7_75t_SL)
                  -240.1   slack (VIOLATED)

The next worst run from ``cfg_enable`` through the refill ranking to the SRAM
read address (-212 ps) and read enable (-227 ps), from the credit counters
(-182 ps), and from ``rst_core_n`` to the 256 data bits of the output register
(-167 ps).

Decision
--------

The restructure was kept out of the RTL: it cut the failing endpoints and TNS
by three quarters but not the worst slack, added 20% of cells, and broke the
reset runs. What it showed decides the next attempt:

* The route decode reads the routing registers combinationally, from the
  register file at the east end. Those registers change only while
  ``ENABLE`` is low, so the decoder can work from values registered beside
  it, which needs a testbench assertion that nothing is decoded in the cycle
  after a routing register changes.
* The refill choices must be registered, not only precomputed.
* ``rst_core_n`` must reach only the few valid flops, which the interface
  specification now allows.

The restructured files are kept in the build cache under
``build/rtl3/rtl/`` and are not part of the repository.
