Run 25: revision 1.1, the wraparound patch on the routed 1.0625 GHz revision
============================================================================

The machine was new, so the base, the closing round and the ECO rounds were rebuilt from
committed files (``make final``, ``make close``, ``make eco`` of 97b9aca's flow, 12:27 to
14:25 on 2026-12-23, 12 threads). The rebuilt revisions repeat the release figure for
figure where read: the closing round and both ECO rounds print the same passes, and the
ECO revision ends at +10.0 ps setup and +6.9 ps hold at FF with 40 cells swapped in its
second round, as in runs 20 and 22.

The patch (``make wrap-patch`` with eco/wrap_eco.tcl as committed in 6434d9b) then ran on the
ECO revision's routed database.

What the patch did
------------------

``eco/net_finder.py`` found all 17 targets in the revision's netlist (87,749 instances),
among them the decode-valid term (``_036508_``, an AND3) and the raw-send term
(``_038227_``). ``eco/wrap_patch.py`` wrote 427 mapped cells and 6 registers. The log::

   wrap eco: register u_csr.cfg_wrap\[0\]$_DFF_P_ after u_csr.cfg_enable$_DFF_P_, clock clknet_leaf_206_clk_core_regs
   wrap eco: register u_buffer.route_wrap\[0\]$_SDFF_PP1_ after u_buffer.route_coord\[0\]$_SDFF_PP0_, clock clknet_leaf_17_clk_core_regs
   wrap eco: 4 loads of _011231_ moved to wrap_eco_decode_lookahead_n[0]
   wrap eco: 433 cells added, 543 nets touched
   wrap eco: 1498 register and macro inputs reached through 7726 cells

Legalization with every other cell locked moved the 433 cells 1,055 um in total, at most
23.5 um.

.. list-table::
   :header-rows: 1

   * - Check on the patched database (``wrap_patch``)
     - Result
   * - ``equiv`` against the patched synthesis (``make wrap-synth``)
     - pass, 6 of 6 items; on the unpatched placement it fails with 1,487 registers
       whose next state differs
   * - ``frozen`` against the ECO revision (pins, pin order, outline, clock tree)
     - pass, 5 of 5, with the 6 new registers excepted on the clock tree
   * - ``make wrap-touched``
     - 433 of 87,749 instances (0.49%, limit 1%): 433 added, none removed, resized,
       swapped or moved
   * - ``make wrap-clock``
     - all 1,883 clock tree cells unchanged
   * - ``make wrap-macros``, ``make wrap-vt``
     - 12 macros kept; SLVT 9.6%
   * - Fault twins (``make wrap-find-fault``, ``wrap-touched-fault``,
       ``wrap-clock-fault``)
     - each caught: the merged turn-back select is not found, 1.5% resized reads 2.00%,
       one resized clock buffer

The route
---------

The first detailed route stopped after 12 minutes::

   [ERROR DRT-1231] Pin g_slice\[3\].u_slice.g_vc\[1\].g_entry\[0\].data\[24\]$_DFF_P_/SE does not have access point

The pin's net (``net15977``, 46 pins) was not touched by the patch. The script now reads
the router's lines back, destroys the wires of each pin named so, and routes again
(6434d9b). The second route ran to its end, but it worked over the whole block rather than
the touched nets: 32,601 violations after the 0th iteration, then 6,283, 5,154, 2,269,
and 2,214 from the 4th to the 64th iteration (69 minutes, 34.9 GB peak). The first attempt
had already counted 2,214 at 90% of its 0th iteration, before it stopped. The router's
report (``wrap_route_drc.rpt``) lists 1,029 metal spacing, 573 short and 536 end-of-line
items on M1 and M2, most of them between the gated clock nets of the staging entries or
the counters, which carry the tree's non-default rule, and the supply rails.

The sign-off command's ``routing`` check on the same database passed 5 of 5 (0 open nets
of 88,528, 0 shorts, 0 rule violations, nothing above M7), with its note that nets with a
non-default rule are held to the LEF's spacing, not to that rule's. The router's 2,214 are
therefore read here as the clock nets' double spacing, which the whole-block reroute no
longer met, and not as shorts in the LEF's rules; the KLayout deck (``drc``) was not run on
this database. Why the incremental route reworked the whole block is not known: the
untouched nets kept their wires, and the guides of the first attempt were not kept.
The closing round misses by 650 ps
----------------------------------

``make wrap`` extracted the patched database itself (``parasitics`` 3 of 3) and ran the
round at 941.176 ps. The patched block read setup WNS -650.0 ps, TNS -200,687 ps on 1,316
endpoints before the round, against +10.0 ps for the ECO revision; hold stayed at +21.0
ps (SS) and +6.6 ps (FF). Ten passes of SLVT swaps (3,244 cells) left -371.4 ps on 417
endpoints, so the variant ``wrap`` that the round wrote is not a candidate and was not
judged: it also spends four times the 1% of touched instances. The worst path before
the round::

   u_buffer.route_coord[0]/QN                  596.0   fanout 19
   wrap_eco_ports_cell33 ... cell52 (AND5x1)   795.5   port_missing, from the copies
   wrap_eco_decode_lookahead_cell26 ... 32     1122.1  OAI21x1 driving 21 loads, 378 ps slew
   _098489_ (INVx8) ... _153175_ (AO32x1)      1727.6  the released decoder in D
   wrap_eco_decode_direction_cell154 ... 306   1977.5  the direction bit, at sram_write_data[13]/D
   slack                                       -650.0

Of the 1,316 failing endpoints, 1,296 have a patch cell on their worst path. The cause is
the patch's structure, not its route: the ports onto a missing link are formed
combinationally from the routing copies, the lookahead replacement sits in series in
front of the whole released decoder and of everything else that reads the lookahead in D,
and the mapped cells are x1 drives on nets that the released netlist had buffered. The
fix for the next attempt, within the same specification: keep ``port_missing`` and the own
port number in registers loaded from the register file's next state, as the other copies
are, so that only a 3-bit select and one multiplexer stand in front of the decoder, and
size the cells that take over a register's loads to the drive that they replace.

A second fault of the round: its log reads ``1 endpoints of the patch keep 15 ps of
hold`` for the 1,498 inputs in ``patch_endpoints.txt``, so the scoped hold margin matched
only one pin. The file holds the database's escaped names, and ``get_pins`` takes them as
patterns. The round slowed no cell for hold, so the fault changed nothing here, but it
must be fixed before a round is judged.

Not run
-------

Sign-off timing, power, IR, DRC and LVS, the views, the scan shift and gate-level
simulations and the clock gate enable check of revision 1.1, and ``make signoff`` of a
release commit with the three revisions.
