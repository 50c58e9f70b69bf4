Run 26: revision 1.1, second patch structure
============================================

Run 25 found setup at -650.0 ps because the missing-link check stood between the lookahead
registers and the released decoders (review row W14). This run moves the check ahead of
registers (``eco/wrap.patch`` and the netlist scripts of c1020b5, 2026-12-23, 12 threads for
the route, 4 for the round), on the routed 1.0625 GHz revision rebuilt in run 25:

* in slice 0 the lookahead is replaced as it is registered from the pins, where the D pins
  of ``in_data`` had 244 ps to spare on the ECO revision;
* a register ``flight_barred`` is loaded as a refilled head is read from its ring, and the
  landing lookahead is one AO21x2 SLVT gate after ``flight_port``;
* the missing ports (6 bits) and the port number (3 bits) are registers beside the
  register file, loaded from its next state, with a BUFx4f repeater on each output;
* each decoder's direction bit passes the released result through one AO21x2 SLVT gate,
  with the other terms formed by the patch's own copy of the decoder's dimension choice.

Function
--------

On the patched RTL the bench passes 16 of 16 items. The bound checker of the new
structure (``make bench-wrap-check``, ``tb/wrap_check.sv`` in the patch) compares the
design with the rule in D, evaluated from the routing copies then in force, in every
cycle with a head in D and at every landing. On the RTL of c1020b5 it saw 21,703 heads
in D (131 turned back) and 10,769 landings (128 turned back), 0 mismatches, but only 3
heads reached D in a cycle where ENABLE rose, none onto a missing link. A probe showed
that an RTL checking with ENABLE as it stands passed every test (review row W18), so
the testbench gained the run ``enable_edge`` (9fead3c). With it, over the twelve runs
on the same RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (``make function-wrap``)
     - 16 of 16 items
   * - bound checker (``scripts/bench_variant.sh wrap-check``)
     - 22,711 heads in D, 577 turned back; 11,156 landings, 412 turned back; 0 mismatches;
       15 heads in D as ENABLE rose, 10 of them onto a missing link, and 14 onto a
       missing link as it fell; routing-write check 270 cycles, no decode
   * - fault cases of the checker
     - without the next ENABLE: 112 mismatches; with ENABLE as it stands: 25 mismatches,
       and the bench itself fails with 8 flits on the missing port
   * - coverage
     - 788 of 788 lines, 282 of 283 branches
   * - mutants, committed seed
     - 27 of 30 (all), 18 of 20 (control); one mutant of the draw fell in the new
       logic (the capture check's missing-port select inverted) and was caught
   * - mutants, seed 2
     - 27 of 30 (all), 17 of 20 (control); survivors in ``vc_allocator`` and the reset
       value of a register in ``xbar_tx``, none in the new logic

The patch
---------

.. list-table::
   :header-rows: 1

   * - Check on ``wrap_patch``
     - Result
   * - cells and registers
     - 532 instances: 16 registers, 9 repeaters, 3 inverters and 504 mapped cells, of which
       192 form each decoder's direction terms
   * - ``equiv`` against the patched synthesis
     - pass, 6 of 6
   * - ``frozen`` (pins, pin order, outline, clock tree)
     - pass, 5 of 5, with the 16 new registers excepted
   * - ``routing`` (sign-off command)
     - pass, 5 of 5: 0 opens of 88,627 nets, 0 shorts, 0 rule violations, 586,061 um
   * - ``make wrap-touched``
     - 532 of 87,749 instances (0.61%)
   * - ``make wrap-clock``, ``wrap-macros``, ``wrap-vt``
     - 1,883 clock tree cells unchanged; 12 macros kept; SLVT 9.5%

Legalization with every other cell locked moved the new cells 1,166 um in total, at
most 22.0 um. In ``wrap_patch_26.png`` (``make wrap-picture``) the patch's cells are
black: the two decoders' direction terms (384 cells) sit in one cluster near
(130, 35) um beside the released decoders, and the registers and register-file terms at
the east end. The detailed route stopped once with DRT-1231 on the same untouched pin
as in run 25 (``g_slice[3].u_slice.g_vc[1].g_entry[0].data[24]/SE``); the retry again
reworked the whole block, from 32,000 items after the first iteration to 3,259 after the
64th, of which the router lists 1,179 shorts, 1,114 metal spacing and 945 end-of-line or
cut rules, most at the clock nets' non-default spacing and around the patch's cells near
(120-140, 20-40) um and the register file. The sign-off routing check, which holds
non-default nets to the LEF's spacing, found none of them; the KLayout deck and LVS were
not run on this database, so the disagreement is not settled. The Makefile now names
that pin (``WRAP_REROUTE_PINS``) so that its net is routed again from the start.

The script was edited while the route ran, and OpenROAD reads its script as it goes, so
the run stopped after ``write_db`` and before the chain list, DEF and netlist. They were
written from the saved database by hand (the chain list by applying the plan's 16
insertions to the base's list; each listed flop's scan input was checked against its
predecessor's QN, with the same 18 pairs joined through other cells as on the ECO
revision), then ``do-gds``. A release run writes them in one pass.

Own checks on the patched netlist
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check on ``wrap_patch``
     - Result
   * - ``make scan-sim`` with the patch's chain list
     - pass: 16 chains, 13,189 flops (13,173 and the 16 new ones), each chain's length and
       polarity as listed. The first try failed on four chains, 1 to 8 flops longer than
       their headers: the patch inserted the registers but left each chain's count as it
       was. ``eco/wrap_eco.tcl`` now counts them, and the list was corrected.
   * - ``make gate-sim`` on the patched netlist
     - pass: 20 outputs known 179 core cycles after reset
   * - ``make check-gate-enables`` on the patched netlist
     - pass: 136 clock gates, no enable in the fan-out of the 468 pick-loop registers

Timing
------

``make wrap`` extracted the patched database itself (3 of 3 parasitics items) and ran the
closing round at 941.176 ps. Its scoped hold list now resolves 364 of 364 pins (W15).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
     - Touched
   * - run 25 patch, before its round
     - -650.0
     - -200,687
     - 1,316
     - +21.0 / +6.6
     - 433
   * - this patch, before the round
     - -299.2
     - -32,741
     - 218
     - +24.1 / +8.7
     - 532
   * - after 10 passes, 1,375 SLVT swaps
     - -229.2
     - -18,408
     - 125
     - +24.1 / +8.0
     - 1,830 (2.09%)

The round cannot close it and breaks the 1% limit, so the variant ``wrap`` that it wrote
is not a candidate and was not judged. The failing endpoints before the round, with
their worst slack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Cause
   * - allocator flags and requests (``u_alloc.f_*``, ``xbar_req_*``), 110
     - -299.2
     - landing lookahead: the port number comes from a register beside the register file,
       250 um away (QN 135 ps, repeater 94 ps, AND2 97 ps on 12 fF), so the AO21's B
       input arrives 245 ps after ``flight_port``
   * - ``g_slice[0].u_slice.in_data[13..15]``, 3
     - -228.9
     - the capture check reads the same far registers
   * - ``u_buffer.flight_barred``, 1
     - -211.2
     - the refill check follows the late refill select (``flight_port`` D had 15.7 ps)
       with four x1 levels
   * - ``u_csr.g_counter``, staging tags, ``sram_write_data[13]``, ``out_data[13]`` and
       others, 104
     - -114.2
     - the whole-block reroute and the patch's taps on critical QN nets: the released
       decoder in D now reaches the merge at 1,352 ps against 1,255 ps on the ECO
       revision, with ``in_data[14]`` QN at 206 ps slew on 16 fF

What the next attempt changes
-----------------------------

* Form the missing ports and the port number combinationally from the routing copies
  beside the rings (about 60 um from slice 0), not from registers beside the register
  file. The check ahead of a register reads the copies one cycle early, which is exact
  by the same argument as the registers': the copies change only by a routing write or a
  reset, and neither can come with the next ENABLE high.
* Take the landing's port-number term from the ``port_select`` copies beside the landing
  logic.
* Compute the refill check for each VC before the refill select, as the released
  ``flight_port`` is, so that it meets the same select. This needs the read ports of
  each ring, which synthesis left unnamed. Probes after the run gave
  ``eco/net_finder.py`` the read ports as targets on the ECO revision's netlist
  (``tests/cases/wrap_read_targets.json`` for VCs 0 and 5, with their head bits). It
  found the port bits of VCs 0 to 3, 5 and 6, one AO32x1 or OA21x2 output each, but none
  for VCs 4 and 7, also with the read index held below 48 in every sample, so synthesis
  merged those two read ports into the refill select. The check for those two VCs needs
  another form, for example the landing check for them alone, one cycle later.
* Tap the lookahead and destination registers through one small buffer beside each, so
  that the patch adds one pin of load to the released decoders' nets.
* Keep the detailed route to the touched nets, or judge the whole-block reroute's cost on
  the released paths first.

Not run
-------

Sign-off timing, power, IR, DRC and LVS, the views of revision 1.1; ``make signoff`` of a release commit with three
revisions.
