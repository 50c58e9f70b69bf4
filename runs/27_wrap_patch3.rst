Run 27: revision 1.1, third patch structure
===========================================

Run 26's second structure missed setup by 299.2 ps before its closing round (review row
W16): the missing-port and port-number registers stood 250 um from their readers, the
refill check followed the late refill select, and the patch's wiring loaded the released
decoders' registers. This run is the third attempt (2026-12-24). The machine was new, so the
base, its closing round and the ECO rounds were rebuilt from committed files first
(``make final``, ``make close``, ``make eco``, 12 threads, 00:54 to 03:14, 2 h 20 min). The
ECO revision ends at +10.0 ps setup and +6.9 ps hold at FF with the same passes as runs 20,
22 and 25.

The third structure
-------------------

RTL (``eco/wrap.patch`` of 46544a1):

* the ports onto a missing link and this port's own number are formed from the routing
  copies beside the decoders (``route_coord``, ``route_size_m1``, ``route_wrap`` and the
  one-hot ``port_select``), not registered beside the register file; they equal the
  registered forms of run 26 in every cycle, since those registers loaded the next state
  that the copies load;
* the refill check moves ahead of ``flight_port``: a head read from its ring with a
  lookahead onto a missing link loads this port's own number into ``flight_port``, so the
  landing's class logic and its 110 allocator endpoints are the released ones. The register
  ``flight_barred`` is gone;
* slice 0's capture check and the decoders' direction rule are as in run 26.

Netlist (``eco/wrap_logic.v``, ``eco/wrap_patch.py``, ``eco/wrap_targets.py`` of ccf4e1a):

* each decoder's direction terms read the decoder's own compares, ``differs`` and
  ``below`` of each dimension, which ``eco/net_finder.py`` finds by function (11 cells a
  decoder, against 192 in run 26);
* the refill check is formed for each ring from its read port, found by function: one net
  for each of the head bit and the three lookahead bits of VCs 0 to 3, 5 and 6, and for VCs
  4 and 7, whose last level synthesis merged into the refill select, the halves below and
  above entry 32; the VC is selected by the one-hot refill pick, found as the D nets of
  ``in_flight`` outside a reset (a finder target with a care set);
* the three ``flight_port`` D pins and the two direction bits each pass one AO21x2 SLVT
  gate; the modules on these paths are mapped for speed in SLVT;
* an existing net that the patch reads at more than one pin is tapped through one BUFx2
  SLVT buffer beside its driver (50 taps), or an INVx2 SLVT where the finder found only the
  other polarity (14).

The patch is 301 instances: 231 mapped cells (read checks 92, their select 15, missing
ports 29, port number 6, capture 18, direction terms 22, merges 5, register file 38, copy
6), 64 taps and inverters, and 6 registers (``WRAP`` and its copy). Run 26's was 532.

Function
--------

On the RTL of 46544a1, run in this session:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (``signoff run signoff/torus_ingress_wrap.toml --only lock,design,bench,coverage,mutants``)
     - 16 of 16 items; workload 1.000 in, 0.9952 out
   * - coverage
     - 100% of lines, 282 of 283 branches
   * - mutants, committed seed
     - 27 of 30 (all), 17 of 20 (control); one mutant fell in the new logic (the capture
       check's missing-port select inverted) and was caught
   * - mutants, seed 2 (``--seed 2``)
     - 27 of 30, 17 of 20; survivors in ``vc_allocator`` and the reset value of
       ``xbar_flit_head``'s register
   * - bound checker (``make bench-wrap-check``)
     - 22,711 heads in D (577 turned back), 11,156 landings (412 turned back), 0
       mismatches; 15 heads in D as ENABLE rose, 10 onto a missing link, 14 onto a
       missing link as it fell. It now judges a landing from the ring's read port as the
       refill read it (review row W19)
   * - fault cases of the checker
     - ``bench-wrap-check-fault`` 383 mismatches, ``-edge`` 25 (its bench fails too),
       ``-read`` 402 (the refill check left out; its bench fails too)
   * - ``make wrap-find-fault``
     - the merged turn-back select and a care-set target that no net computes are both
       reported as not found

Judged at placement
-------------------

``make wrap-judge`` (``eco/wrap_judge.tcl``, new) times a patched database before its
detailed route: nets that the patch left alone take the revision's sign-off parasitics
(the base's extraction, exact there), new and touched nets the placement estimate. It is
not a sign-off figure. On the ECO revision itself it reads +10.0 ps, the round's figure.

.. list-table::
   :header-rows: 1

   * - Placed patch
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - ``flight_port`` D (ps)
     - ``out_data[13]``, ``sram_write_data[13]``, ``in_data[13..15]`` (ps)
   * - ECO revision, no patch
     - +10.0
     - 0
     - 0
     - +31.2, +15.7, +33.9
     - +13.6, +55.4, +241.6 to +243.9
   * - refill terms selected by the encoded VC (``land_vc`` D)
     - -88.1
     - -272.6
     - 4
     - -88.1, -88.0, -88.1
     - -8.4, +33.4, +46.5 to +47.9
   * - refill terms selected by the one-hot pick (routed below)
     - -8.4
     - -8.5
     - 2
     - +15.7, -0.0, +16.8
     - -8.4, +33.4, +46.5 to +47.9

On the worst path the D net of ``land_vc`` was ready 230 ps after the pick that it
encodes (the encoding, an inverter and an AND with the reset), and a tap, an inverter and
three mux levels followed; the one-hot pick meets each ring's term in one level. The remaining misses are the one gate in front of a late net: ``out_data[13]``'s
path through the released X-stage decoder (13.6 ps to spare before the patch) and
``flight_port[1]``'s through the refill select (15.7 ps).

Detailed route
--------------

``make wrap-patch`` (12 threads, 03:38 to 05:58) placed the 301 instances with every other
cell locked (584.7 um of displacement in total, at most 23.2 um; ``wrap_patch_27.png``,
the patch's cells in black: the read checks and direction terms near (120-160, 20-60) um
beside the rings and the decoders, the register file's terms at the east end) and routed
the 444 touched nets. The first detailed route stopped after its second iteration with
DRT-1231 on a scan enable pin that the patch does not touch
(``g_slice[3].u_slice.g_vc[7].g_entry[0].data[16]/SE``, a second pin beside run 26's); the
retry reworked the whole block, from 31,208 items after its first iteration to 1,206 after
its 64th (1,073 metal spacing, 67 LEF rules, 66 shorts in the router's own report, some of
them at the patch's nets near (130-140, 25-60) um). The first attempt had stood at 2,580
and 1,238 items after two iterations. 579,958 um of wire. The Makefile now names both pins
(``WRAP_REROUTE_PINS``) so that a new run routes their nets from the start.

On the routed patch the sign-off command passed ``equiv`` (6 of 6) and ``frozen`` (5 of 5,
the six new registers excepted); its ``routing`` check was stopped unfinished to free the
machine for the round, and ran again in the sign-off run below.

Timing
------

``make wrap`` extracted the routed patch itself (3 of 3 parasitics items) and ran the
closing round at 941.176 ps; a second round (``make wrap-round2``, new, the launching
registers too, as the ECO revision's second round does) took it to zero misses. Swaps move
no wire, so the patch's extraction stays exact for both rounds. Touched counts are from
``make wrap-touched`` against the ECO revision.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
     - Touched (total)
   * - placed, ``make wrap-judge``
     - -8.4
     - -8.5
     - 2
     - not read
     - 301
   * - routed, before the rounds
     - -136.1
     - -1,246.0
     - 27
     - +21.7 / +6.9
     - 301 (0.34%)
   * - round 1: 284 cells to SLVT in 10 passes
     - -10.5
     - -34.1
     - 4
     - +21.7 / +6.9
     -
   * - round 2: 55 cells to SLVT in 4 passes, registers included
     - +5.8
     - 0.0
     - 0
     - +21.7 / +6.9
     - 624 (0.71%)

SLVT share 10.2% (``make wrap-vt``), the 1,883 clock tree cells unchanged
(``make wrap-clock``), 12 macros kept (``make wrap-macros``).

The routed figures are much worse than the placed ones. With the patch's own extraction
(``make wrap-judge`` with its parasitics), the 27 endpoints before the rounds were the
three ``flight_port`` bits (-136.1 ps), slice 0's ``in_data[13..15]`` (-96.3 ps, +46.5
placed), ``out_data[13]`` (-15.8), 13 clock gate enables and a count of ``u_csr``'s
counters, two read data bits of the register file, three routing copies and one allocator
flag. On the worst ``flight_port`` path the ring's read port (an AO32x1) arrives at 1,065 ps
with 138 ps of slew on 11.8 fF, and the patch's read check then takes four levels (an
inverter and three OA gates, 180 ps) where the placement estimate had them faster. The
endpoints that the patch does not reach (the counters' clock gates, the copies, the
allocator flag) point at the whole-block reroute of the retry, as in run 26.

Sign-off run and own checks
---------------------------

``signoff run signoff/torus_ingress_wrap.toml --out build/signoff/wrap -j 12`` on the
variant ``wrap`` after the two rounds (06:10 to 06:33, without ``--record``)::

   SIGNOFF FAIL torus_ingress_wrap (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
   fail slew/func/SS: 2 pins over; worst wrap_eco_copy_cell7/B 0.3319 ns (at most 0.32), wrap_eco_copy_cell4/Y 0.3243 ns (at most 0.32)
   fail slew/shift/SS: the same two pins
   error run: runs/signoff.csv has no row for torus_ingress_wrap: run once with --record, and commit it

Every other check passed: ``equiv`` 6 of 6, ``frozen`` 5 of 5, ``routing`` 5 of 5 (the router's
1,206 items, 66 shorts among them, are not sign-off findings; LVS passed 7 of 7 and the DRC
deck passed on its 72 windows), ``slack`` 36 of 36 (setup +5.8 ps at SS, hold +6.9 ps at FF,
+15.3 ps at TT, +21.7 ps at SS), ``clocks`` 16 of 16 (``clk_core`` skew 51.3 ps), ``power``
(122.5 mW at TT on the workload, 94.2 mW of it in the SRAMs' Liberty and the specification's
2.0 mW each), ``ir`` (12.4 mV, 1.77%), ``gatesim`` 24 of 24, bench 16 of 16, coverage,
mutants, ``rtl``, ``lvs``, ``drc``, ``goals`` 4 of 4 (the die 32,596 um2). ``record`` fails
because no ``--record`` run of this configuration has written its row yet; a release run
of ``make signoff`` writes it.

The two slew pins are one net of the patch: ``wrap_eco_copy_cell4`` (a NAND2x1 LVT of the
copy's next state, beside the register file) drives the 250 um to the copy's registers
beside the decoders. The patch mapped that module for area, not speed.

Own checks on this netlist: ``make scan-sim`` with the patch's chain list (16 chains,
13,179 flops, SCAN PASS), ``make gate-sim`` (20 outputs known 179 core cycles after reset),
``make check-gate-enables`` (136 clock gates, no enable in the fan-out of the 468 pick-loop
registers), ``make wrap-touched`` (624, 0.71%), ``wrap-clock``, ``wrap-macros``,
``wrap-vt`` (10.2%): all pass.

Slew pass and the sign-off runs after it
----------------------------------------

``eco/vt_round.tcl`` gained a slew pass (``ECO_SLEW``: the driver of each net with a slew
miss at SS goes to SLVT, same footprint), which ``make wrap-round2`` now sets. Run again
from round 1's database (06:35 to 06:42), round 2 made the same 55 setup swaps and the
slew pass swapped ``wrap_eco_copy_cell4`` to SLVT (56 cells in the round; 624 instances
touched in total, 0.71%; SLVT 10.2%; clock cells and macros unchanged). Sign-off on that
database:

* ``signoff run signoff/torus_ingress_wrap.toml --out build/signoff/wrap2 -j 12``
  (06:42 to 07:03)::

     SIGNOFF FAIL torus_ingress_wrap (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

  ``electrical`` 13 of 13; every other figure as in the first run (setup +5.8 ps, hold
  +6.9 ps at FF, power 122.5 mW, IR 1.77%, ``clk_core`` skew 51.3 ps, 579,958 um).
* ``signoff run signoff/torus_ingress_wrap.toml --record --out build/signoff/wrap3 -j 12``
  (07:04 to 07:28), which wrote the configuration's row in ``runs/signoff.csv``::

     SIGNOFF PASS torus_ingress_wrap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on this netlist pass again: scan shift (16 chains, 13,179 flops), gate-level
reset, clock gate enables.

This is the sign-off command's verdict on one database built in this session from
committed files (024d537's scripts), not a release run: ``make signoff`` of a release
commit, which rebuilds all three revisions and runs every lane, has not been run with
revision 1.1, nor have its views, their comparison with the 1.0625 GHz revision's
abstract, ``signoff run --release`` and DRC with further seeds.

Not run
-------

The views of revision 1.1 and their comparison, ``signoff run --release``, DRC with
further seeds, and ``make signoff`` of a release commit with three revisions.
