Integration notes
=================

``torus_ingress`` is the ingress port of one link of the eight-port 3D-torus
switch. It is a hard block in ASAP7 with twelve ``fakeregfile_128x64`` macros
inside, a strip about five times as long as it is tall, placed between the
link layer below it and the crossbar above it. Every port of the switch uses
the same block, and software tells the instances apart by the port number
written into each. The hand-off LEF gives the exact outline.

Two revisions are handed over, and both come from one frozen RTL. The base
revision runs at 1.03125 GHz and the ECO revision at 1.0625 GHz. They have the
same outline, pins and clock tree, so you can swap one for the other without
touching the floorplan. The behaviour at every port and register is given in
"Interface of the dateline VC ingress port", the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Pin
     - Base
     - ECO
     - Relation
   * - ``clk_core``
     - 0.969697 ns
     - 0.941176 ns
     - Lane rate over 100
   * - ``clk_axi``
     - 1.939394 ns
     - 1.882353 ns
     - Half the core rate, same root, rising edges aligned with every other
       ``clk_core`` edge

The two clocks are synchronous, and paths between them inside the block are
timed over one core period without exceptions. You must derive both from one
root and deliver them with their edges aligned. The two trees inside the block
are balanced to within 30 ps of each other, so any skew that you add between
the two clock pins adds directly to the paths between the domains. Keep the
arrivals at the two pins matched.

The AXI4-Lite port is timed on ``clk_axi``. Drive ``clk_axi`` itself into the
block, not ``clk_core`` with an enable, and run the AXI master that connects to
the port on the same divided clock. Scan shift runs both clocks at 100 MHz
with ``scan_en`` high. In functional operation ``scan_en`` must be held low.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are synchronous and active low. Release each
one synchronously to its own clock. Either reset can be asserted alone.

A core reset flushes the traffic and clears the configuration. ``link_ready``
and ``xbar_port_up`` go low on the first edge that samples the reset and rise
a few cycles after it ends, at the edge given in the interface specification.
The link layer must hold its credit counters at zero while ``link_ready`` is
low and load 48 per VC when it rises. The switch's outputs must treat
``xbar_port_up`` as a level, and when it falls they must drop this port's
crosspoint buffer and close its packets. After a core reset, software writes
the port number, coordinates, torus sizes and output depths, and then sets
``ENABLE``. The port number and the output depths are locked from that point
until the next core reset.

An AXI reset resets only the AXI slave and leaves traffic running. An access
that either reset interrupts is answered as the interface specification
states.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Pins
     - Contents and order
   * - South
     - 267
     - Link layer flits in, credits out and ``link_ready``, in the link
       layer's order. From west to east: ``link_flit_data[127:64]``,
       ``[63:0]``, the sideband, credit and ``link_ready`` pins in the
       middle of the strip, then ``[191:128]`` and ``[255:192]``.
   * - North
     - 714
     - The same slice order for ``xbar_flit_data``. The 458 other pins
       (crossbar sideband, requests, releases, ``xbar_port_up`` and the
       outputs' broadcasts) sit in the middle of the strip.
   * - East
     - 149
     - AXI4-Lite, both clocks, both resets and scan.
   * - West
     - 0
     - No pins.

Each data bus runs in bit order within its slice. Signal pins are on M5
along the south and north edges and on M4 at the east end. The pin order is
handed over as ``flow/pin_order.tcl``. Each of its rows names an edge, the
column of the strip that the pins sit over, and the pins in order, west to
east along the south and north edges and south to north at the east end.
Follow it in the link layer and the crossbar, so that the 256-bit buses
cross the gap to the block without twisting.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M7 that run across the whole
block. Join them from M8 over the full length of the strip, not only at its
ends. The block routes signals on M1 to M7, so route over it only on M8 and
above.

The static IR drop inside the block is at most 3% per rail, 21 mV of the
0.7 V typical supply, measured from the M7 pins with the block fed at your M8
strap pitch. Drops add from level to level, so this 3% is the block's share,
and the drop of your grid down to the M7 pins must fit in what remains of the
chip's own budget. Each SRAM is counted at 2.0 mW, 24 mW in all. The cells'
power at full rate is reported with the sign-off results of each revision.

Views
-----

Each revision is handed over with the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - Final layout
   * - Netlist
     - Verilog netlist of the signed-off layout
   * - LEF
     - Abstract with the outline, signal pins and the M7 supply pins
   * - Liberty
     - Timing models at SS, TT and FF, each written in its own session and
       without the driving cell
   * - SPEF
     - Extracted parasitics of the block
   * - SDC
     - Constraints of each mode (``func`` and ``shift``)
   * - Pin order
     - ``flow/pin_order.tcl``

The SRAM macros have a typical-only timing model, which the block's timing
derates by 10%. Arcs in the Liberty models that pass through an SRAM are
therefore estimates at every corner.

Outputs of the switch
---------------------

The block works as specified only if every output of the switch keeps the
rules in section "What the outputs must do" of the interface specification.
They cover when a grant may be given, the ``bcast_vc_wanted`` signal, when an
output VC may be freed, the crosspoint buffer depth and its credit returns,
the rate of credit returns, and what an output does when ``xbar_port_up``
falls. The block's testbench checks its own model of the outputs against them,
so the chip's outputs must be verified against the same list.

Timing at the boundary
----------------------

Every port of the block lands on or leaves from a flop next to its pin. Each
interface keeps the same fraction of the period in both revisions. Each
figure counts from the mean arrival of the block's clock at its registers,
not from the edge at the clock pin. For an input it is the latest arrival at
the pin, and for an output it is the time that your logic may take from the
pin to its capturing flop.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - Interface
     - Fraction
     - Base
     - ECO
   * - Link flits in
     - 45%
     - 436 ps
     - 424 ps
   * - Credits and ``link_ready`` out
     - 40%
     - 388 ps
     - 376 ps
   * - Crossbar flits, requests and releases out
     - 50%
     - 485 ps
     - 471 ps
   * - Broadcasts in
     - 55%
     - 533 ps
     - 518 ps
   * - AXI4-Lite, of ``clk_axi``
     - 50%
     - 970 ps
     - 941 ps
   * - Resets and scan, of their own clock
     - 50%
     - 485 ps on ``clk_core``
     - 471 ps on ``clk_core``

The minimum delay at every port is 0, so the block is hold-clean against a
path of zero delay outside it. Ports are timed with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load. Setup is signed off at SS (0.63 V, 100 C) with 5%
OCV, and hold at SS and FF, with 30 ps of setup and 8 ps of hold
uncertainty.
