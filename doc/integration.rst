Integration notes
=================

``torus_ingress`` is the ingress port of one link of the eight-port 3D-torus
switch. It is a hard block in ASAP7 with twelve ``fakeregfile_128x64`` macros
inside, a strip about five times as long as it is tall, placed between the
link layer below it and the crossbar above it. Every port of the switch uses
the same block, and software tells the instances apart by the port number
written into each. The hand-off LEF gives the exact outline.

Three revisions exist, and they share one outline, one pin order, one set of
macros in the same places and one clock tree, so any of them can replace
another without touching the floorplan. The behaviour at every port and
register is given in "Interface of the dateline VC ingress port", the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Revision
     - Variant
     - Clock
     - Use
   * - 1.0, base
     - ``closed``
     - 1.03125 GHz
     - Released in version 1.0 (RTL frozen at 5e91922).
   * - 1.0, ECO
     - ``eco``
     - 1.0625 GHz
     - Released in version 1.0: threshold-voltage swaps on the base's routed
       block, same function.
   * - 1.1
     - ``wrap``
     - 1.0625 GHz
     - The revision for tapeout. A functional ECO on the routed 1.0625 GHz
       revision that adds the register ``WRAP`` (see `Partly cabled torus`_).
       The README gives its sign-off state and the run behind each figure.

The figures in these notes are those of releases 1.0 and 1.1 (run 28), which
are built from the RTL of 5e91922 and carry the faults listed in the release
notes. Layouts of the mended RTL (runs 30 to 32) are not released, and their
figures and sign-off state are in the README.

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
and ``xbar_port_up`` go low on the edge after the first ``clk_core`` edge that
samples ``rst_core_n`` low, and rise a few cycles after the reset ends, at the
edge given in the interface specification.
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

Partly cabled torus
-------------------

Revision 1.1 adds the register ``WRAP`` at 0x018: bit 0 for X, bit 1 for Y and
bit 2 for Z, each 1 when that dimension of the network has its wraparound
links. A dimension with bit 0 is a line of nodes. Routing then goes straight
along the line toward the destination and never chooses a wraparound link, and
a packet stays in the lower dateline class in that dimension. The interface
specification gives the rule and its edge cases in section "Dimensions without
wraparound", and the register in section "Registers".

What the chip and its software must do:

* Write the same ``WRAP`` into every switch and every host of one network. A
  neighbour with a different value can send a head toward a link that does not
  exist; the block drops such a head with its credits returned and counts it in
  ``ERR_TURNBACK``, so a rising count there after a configuration change points
  at a ``WRAP`` mismatch as well as at a turn-back.
* Write ``WRAP`` only while ``ENABLE`` is low, like ``COORD`` and ``SIZE``, and
  change it only while the network is drained. A write while ``ENABLE`` is high
  is ignored and answered with SLVERR.
* Leave ``WRAP`` at its reset value of 7 on a fully cabled torus. The block
  then behaves as revision 1.0 cycle for cycle; only address 0x018, which
  revision 1.0 answers with SLVERR, now reads 7.
* A core reset returns ``WRAP`` to 7 and an AXI reset leaves it, so software
  that sets up a line after a core reset writes it with ``COORD`` and ``SIZE``.

Revision 1.1 keeps every port, pin position, layer and the pin order of the
1.0625 GHz revision, and its timing models are written anew from its own
routed block.

Pins
----

Signal pins sit on M5 along the south and north edges and on M4 at the east
end. The west edge has no pins. The table lists the groups along each edge in
order, with the offsets of the first and last pin. South and north offsets are
measured from the west corner, east offsets from the south corner, and each
offset is the centre of the pin. Every pin with its edge, layer and offset is
listed in the pin-order view (see `Views`_). The offsets below are read from
the pin-order view of revision 1.1 written from run 27's database; the
sign-off command's ``frozen`` check holds the pins of the 1.0625 GHz revision
and of revision 1.1 to those of the base, so they are the same in all three.
(Up to the release 1.0 notes this table gave the offsets of run 12's narrower
outline; they were corrected here.)

.. list-table::
   :header-rows: 1
   :widths: 10 8 60 22

   * - Edge
     - Pins
     - Group, in order
     - Offsets (um)
   * - South
     - 64
     - ``link_flit_data[64]`` to ``[127]``
     - 2.556 to 63.996
   * - South
     - 64
     - ``link_flit_data[0]`` to ``[63]``
     - 66.972 to 128.364
   * - South
     - 11
     - ``link_flit_valid``, ``link_flit_vc[0]`` to ``[2]``,
       ``link_flit_head``, ``link_flit_tail``, ``link_credit_valid``,
       ``link_credit_vc[0]`` to ``[2]``, ``link_ready``
     - 135.324 to 224.412
   * - South
     - 64
     - ``link_flit_data[128]`` to ``[191]``
     - 231.324 to 292.764
   * - South
     - 64
     - ``link_flit_data[192]`` to ``[255]``
     - 295.740 to 357.132
   * - North
     - 64
     - ``xbar_flit_data[64]`` to ``[127]``
     - 2.556 to 63.996
   * - North
     - 64
     - ``xbar_flit_data[0]`` to ``[63]``
     - 66.972 to 128.364
   * - North
     - 458
     - ``xbar_flit_valid``, ``xbar_flit_port``, ``xbar_flit_vc``,
       ``xbar_flit_head``, ``xbar_flit_tail``, ``xbar_flit_release``,
       ``xbar_req_valid``, ``xbar_req_port``, ``xbar_req_vc``,
       ``xbar_port_up``, ``xbar_release_valid``, ``xbar_release_port``,
       ``xbar_release_vc``, then the broadcasts ``bcast_credit_valid``,
       ``bcast_credit_vc``, ``bcast_port_credit_valid``,
       ``bcast_port_credit_port``, ``bcast_vc_busy``, ``bcast_vc_wanted``
       and ``bcast_vc_owner``
     - 130.956 to 228.732
   * - North
     - 64
     - ``xbar_flit_data[128]`` to ``[191]``
     - 231.324 to 292.764
   * - North
     - 64
     - ``xbar_flit_data[192]`` to ``[255]``
     - 295.740 to 357.132
   * - East
     - 149
     - ``scan_in[0]`` to ``[15]``, ``scan_en``, ``rst_core_n``,
       ``clk_core``, ``clk_axi``, ``rst_axi_n``, the AXI4-Lite write
       address, write data, write response, read address and read data
       channels, ``scan_out[0]`` to ``[15]``
     - 2.364 to 79.212

Every bus runs from its lowest bit to its highest, west to east or south to
north. Neighbouring data pins stand 0.96 or 1.008 um apart, the south control
pins about 8.9 um, the north control pins 0.192 or 0.24 um, and the east pins
0.48 or 0.528 um. Follow this order in the link layer and the crossbar, so that
the 256-bit buses cross the gap to the block without twisting. The clocks and
resets sit together near the south end of the east edge, on M4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Offset (um)
     - Timed against
   * - ``scan_en``
     - 9.372
     - ``clk_core`` in shift mode, held low in functional operation
   * - ``rst_core_n``
     - 9.852
     - ``clk_core``
   * - ``clk_core``
     - 10.284
     - Clock
   * - ``clk_axi``
     - 10.716
     - Clock
   * - ``rst_axi_n``
     - 11.148
     - ``clk_axi``

The timing models treat both resets as synchronous inputs with setup and hold
arcs against their own clock, so the chip times their release like any data
input (see `Resets`_).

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

The sign-off power figure takes each SRAM's Liberty power on the workload and
adds the specification's 2.0 mW for each of the twelve instances. By that
count, at TT on the workload:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Revision (run 28)
     - Total
     - SRAMs
     - Standard cells
   * - 1.0, base, 1.03125 GHz
     - 119.6 mW
     - 92.2 mW
     - 27.4 mW
   * - 1.0, ECO, 1.0625 GHz
     - 122.4 mW
     - 94.2 mW
     - 28.3 mW
   * - 1.1, 1.0625 GHz (for tapeout)
     - 122.5 mW
     - 94.2 mW
     - 28.3 mW

The SRAMs' share is therefore not the specification's 24 mW: the Liberty
power of the ``fakeregfile_128x64`` model comes on top of the 2.0 mW each. The
IR figure rests on the same count, so it is conservative by the difference
(about 70 mW of the 122.5 mW). Budget the SRAMs at the specification's
figure only if the memory compiler's own power replaces the model's.

Views
-----

Each revision is handed over with the same set of views, written from its
routed block into one folder.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Contents
   * - GDS
     - ``torus_ingress.gds``
     - Final layout, top cell ``torus_ingress``, with pin labels on M4, M5
       and M7
   * - Netlist
     - ``torus_ingress.v``
     - Verilog netlist of the routed block, filler, decap and tap cells
       included
   * - LEF
     - ``torus_ingress.lef``
     - Abstract with the outline (399.76 by 81.54 um), the signal pins, the
       M7 supply pins and obstructions on M1 to M7
   * - Liberty
     - ``torus_ingress_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner
   * - SPEF
     - ``torus_ingress_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the sign-off extraction
   * - SDC
     - ``torus_ingress_func.sdc``, ``torus_ingress_shift.sdc``
     - Constraints of each mode, as signed off
   * - Pin order
     - ``torus_ingress_pins.txt``
     - One line per signal pin: name, edge, layer and offset in um, in
       order along each edge
   * - Manifest
     - ``manifest.txt``
     - Variant, sources, commit, ``clk_core`` period and a checksum of each
       view

The constraints are the block's sign-off constraints, for timing its netlist
with its SPEF. They source the sign-off command's helper
``/opt/signoff/sdc.tcl`` and take the corner of the SRAM derate from the names
of the loaded ASAP7 libraries, so read them with one corner's libraries loaded.

Building the views
~~~~~~~~~~~~~~~~~~

The views are written from a routed variant that is already built, and
``make views`` builds nothing before it. Run sign-off on the variant first,
with its own output folder, so that the views take its parasitics::

    signoff run signoff/torus_ingress.toml -D variant=VARIANT --out build/signoff/VARIANT
    make views VIEWS_VARIANT=VARIANT
    make views-check VIEWS_VARIANT=VARIANT

The views are written to ``build/views/VARIANT``. The folder is emptied
first, so no view of an earlier run is left in it. The results are read from
``build/flow/torus_ingress/VARIANT/results`` and the parasitics from
``build/signoff/VARIANT/parasitics``. Where that sign-off run does not exist,
the flow's own ``6_final.spef`` is taken for all three corners, and the
manifest says so. The flow's extraction lacks the via resistance that sign-off
sets, so such views must not be handed over. The ECO revision is signed off
with its own configuration, which sets the function mode's period through
``CORE_PERIOD_PS``. Give ``make views`` the same period
(``make views VIEWS_VARIANT=eco CORE_PERIOD_PS=941.176``), and check it in the
manifest. The handed-over function constraints read the period from the same
variable, with the base period as the default.

Each timing model is written in an OpenROAD session of its own, with only that
corner's Liberty loaded, because with several corners in one session the fast
model takes the slow corner's clock-to-output, which hides hold misses at the
chip level. The three sessions and the abstract's session run side by side on one
thread each. On run 17 ``make views`` took 213 seconds for the base and
190 seconds for the ECO revision.

``make views-check`` reads every view back and fails on a port, pin or arc
that one view has and another lacks. It takes about 2 minutes.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Read by
     - Compared
   * - Netlist
     - OpenSTA
     - Ports and directions, the reference for every other view
   * - Liberty
     - OpenSTA, Yosys
     - Ports and directions, VDD and VSS, and the arcs of the three corners
       against each other
   * - LEF
     - OpenROAD
     - Pins, directions and supply pins, and no obstruction over a supply
       strap
   * - Pin order
     - Text
     - Edge, layer and offset of each pin against the LEF, and the order
       against the floorplan's
   * - SPEF
     - OpenSTA, text
     - Ports, and no loaded net of the netlist without parasitics
   * - SDC
     - OpenSTA
     - Both modes read with the netlist, and no name that matches nothing
   * - GDS
     - KLayout
     - Top cell, outline against the LEF, and each label on its LEF pin

``make views-check-fault`` damages a copy of the views twice, once by taking
the hold arc of ``link_flit_data[5]`` out of the FF model and once by taking
the pin ``axi_rready`` out of the LEF, and passes only if the check fails on
both.

Abstract and supply pins
~~~~~~~~~~~~~~~~~~~~~~~~

The abstract covers M1 to M7 with obstructions, except over the supply pins.
``VDD`` and ``VSS`` are 37 straps each on M7, 0.544 um wide, running
north to south from 1.071 um to 80.469 um. They alternate every 5.4 um, with
the first ``VSS`` strap at x = 2.808 um and the first ``VDD`` strap at
x = 8.208 um, so each net repeats every 10.8 um. The M7 obstruction is cut
around every strap, so a via from your M8 straps can land anywhere along it.

Timing models
~~~~~~~~~~~~~

Each model gives, at its corner, the setup and hold arcs of every input
against its clock pin, the clock-to-output delay of every output as a table
of load, and the earliest and latest clock latency from each clock pin to the
registers. The arcs count from the edge at the clock pin, not from the mean
arrival at the registers that `Timing at the boundary`_ uses.

The models are written from the function constraints without their
``set_driving_cell`` line and with ideal input edges. The model writer counts
a clock pin's driving cell into every arc (about 25 ps), which would make hold
at the chip level look better than flat timing shows. Your own drivers are
added to the arcs at the chip level. The models carry no derate and no clock
uncertainty, because OpenSTA's model writer leaves both out (on run 12 the TT
model came out the same with and without them). Apply your own on-chip
variation and uncertainty to the block as to any cell.

Of the 1,130 signal ports, 33 have no arc. These are the 30 AXI4-Lite inputs
that the block does not read (``axi_awprot``, ``axi_arprot``, the two low
address bits of each channel and ``axi_wdata[31:12]``), the two constant
outputs ``axi_bresp[0]`` and ``axi_rresp[0]``, and ``scan_en``, which the
function constraints hold low. Scan shift has no model. Time it at the chip
level with the block's netlist, SPEF and shift constraints.

.. list-table:: Timing model figures of run 17 (base) and run 18 (ECO), repeated by run 20's views of both, in ps, outputs at 10 fF
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - Largest setup at an input, ``clk_core``
     - -90
     - -104
     - -102
   * - Largest setup at an input, ``clk_axi``
     - 233
     - 133
     - 85
   * - Largest hold at an input, ``clk_core``
     - 304
     - 220
     - 188
   * - Largest hold at an input, ``clk_axi``
     - 315
     - 237
     - 192
   * - Clock-to-output, ``clk_core``
     - 512 to 668
     - 378 to 487
     - 300 to 383
   * - Clock-to-output, ``clk_axi`` (the scan outputs included)
     - 565 to 613
     - 413 to 438
     - 323 to 336

``python3 scripts/model_figures.py build/views/closed build/views/eco`` prints
these figures from the models. The two revisions give the same figures,
because the ECO swapped only cells inside the block, none on a port path.
Revision 1.1's models (run 28) differ: the largest setup at a ``clk_core``
input is 17 ps at SS, -14 at TT and -22 at FF, about 100 ps more than above,
and hold and clock-to-output move by 2 ps at most. The input path behind it
was not identified in run 28; time the chip with revision 1.1's own models. The
registers' clock arrival, measured by ``make check-clock`` on the base, spans
392.5 to 443.4 ps at SS (mean 413.9 ps) and 233.5 to 270.6 ps at FF (mean
248.0 ps) for ``clk_core``, and 422.3 to 438.3 ps at SS for ``clk_axi``.

Figures that will move
~~~~~~~~~~~~~~~~~~~~~~

The views are written from run 17's closed block (base, 969.697 ps) and from
run 18's ECO block (941.176 ps); ``make signoff`` of run 20 rebuilt both
blocks and their views from a clean clone, and ``scripts/model_figures.py`` on
those views printed the figures of the table above unchanged. The outline, the pin positions and the supply
straps are fixed by the floorplan and stay. The boundary figures above move
only if a later revision changes cells on port paths or the clock tree.

The SRAM macros have a typical-only timing model. The block's timing derates
it by 10% each way, and scales its delay further by the kit's delay ratio to
TT, early at FF by 0.71 and late at SS by 1.48, so its clock-to-output reads
354.9 ps at SS. No port arc passes through an SRAM, because the
model sessions found no path from an input or to an output through any of the
2,520 SRAM pins. The Liberty models therefore rest on the cell libraries of
their corner alone. The figures that rest on the SRAM's typical model are the
block's own setup and hold slack on paths into and out of the SRAMs, at every
corner, as reported with the sign-off results of each revision. They are
estimates, and hold at FF, which rests on the borrowed ratio as well, is the
least certain of them.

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
