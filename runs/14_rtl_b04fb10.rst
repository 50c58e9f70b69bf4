Placement of b04fb10
====================

b04fb10 gives the control column exact copies of the configuration, loaded
from the register file's next-state values, and rewrites a raw head's
lookahead at X in slice 0 (run 13's two causes). This run is ``make place``
of b04fb10 on 8 threads, in the committed outline.

Ideal clocks, placement parasitics, slow corner::

   tns max -4977
   violating endpoints: 240 setup, 105 hold

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (40e0e3b)
     - Run 14 (b04fb10)
   * - Setup WNS, TNS at SS, 969.7 ps
     - -154.7 ps, -19,450 ps
     - -75.5 ps, -4,977 ps
   * - Failing endpoints
     - 457
     - 240
   * - Cells without taps, area
     - 79,987, 11,013 um²
     - 81,515, 11,222 um²
   * - Overflowed tiles after global placement
     - 1.02%
     - 0.91%

The ten worst endpoint groups no longer start in the register file:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst (ps)
     - Endpoints
     - Start of the worst path
   * - ``g_slice[].u_slice.sram_read_enable``
     - -75.5
     - 12
     - ``u_buffer.ring_count``
   * - ``g_slice[].u_slice.sram_read_row``
     - -64.5
     - 16
     - ``u_buffer.ring_count``
   * - ``u_alloc.f_reach_tail2``
     - -57.9
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.f_vc_ge2``
     - -52.0
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.f_vc_ge1``
     - -50.0
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.f_reach_tail``
     - -46.7
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.f_free``
     - -43.7
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.sent_port``
     - -40.6
     - 3
     - ``u_alloc.bc_live``
   * - ``u_alloc.f_reach_idle``
     - -40.4
     - 8
     - ``u_alloc.bc_live``
   * - ``u_alloc.xbar_req_port``
     - -39.1
     - 18
     - ``u_alloc.bc_live``

The refill path spends about 575 ps choosing the VC, 140 ps fanning the
choice out to 87 loads, and another 250 ps in select logic that each slice
repeats after the fan-out, before its read register. The allocator's paths
start at the one flop that gates all 64 output VCs' broadcasts
(``bc_live``, 140 ps of buffer tree), and run through the grant, the 64-way
lowest-index select of the standalone release, the clear of the counters,
the row count and the class select into the flags. The pick itself and its
wire to the slice copies are not among them. The next RTL computes the refill
row and bank enables once before the slice registers, replicates
``bc_live`` per output port and makes the release select two-level.

.. image:: place_14.png

The hold figures at placement have ideal clocks and are not judged.
