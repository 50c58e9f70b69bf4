Run 29: layouts of the mended RTL (de3bc1e)
===========================================

The RTL of de3bc1e (5e91922 with the three allocator and refill faults mended) was taken
through the flow stage by stage in the working tree, on 12 threads, from 2026-12-24 22:50:
synthesis to GDS (``make final``), ``make close``, ``make eco``, then revision 1.1's patch
(``make wrap-patch``). The constraints carry the SRAM derate at SS of cb54368. This is not
a ``make signoff`` of one commit: the flow changed once during the run (a72bf30), and the
stages were started by hand.

Synthesis and floorplan
-----------------------

Synthesis gave 85,879 cells (5e91922: 84,396). A first version of the refill repair also
kept the turn-back bit of each ring slot (768 flops) and read a starting utilization of
48.4% (15,288 of 31,557 um2), over the floorplan check's 46 +- 2. The turn-back needs no
copy, since the port number is locked before any head is decoded, so the ring keeps the
dateline bit alone (384 flops)::

   pass: start utilization 47.8% (15070 of 31557 um2), target 46% +- 2

A global placement started by ``make check-floorplan`` ran beside the flow's own in the
same folder (the check depends on the placed database); both were stopped and the stage
was run again from its start.

Placement and tree
------------------

At 969.7 ps with placement parasitics, setup read -26.1 ps on 13 endpoints, all flags of
the pick (``u_alloc.f_idle[6]``); after the tree and its repair +26.6 ps, hold +14.5 ps.
``make sram-paths`` on the placed block, with the slow corner alone::

   sram paths: 6144 endpoints launched by the SRAMs, worst slack 232.7 ps, 0 failing

The macro's clock-to-output reads 354.9 ps there (218 ps typical, x 1.10 x 1.48).

First build and its sign-off
----------------------------

Global route had no overflow (734,199 um). Detailed routing ended at 0 violations
(575,710 um). ``make close``: -14.2 ps on 23 endpoints to +10.6 ps with 279 swaps;
``make eco``: -18.0 ps on 87 endpoints to +12.1 ps with 560 swaps. The base's sign-off run
(``signoff run signoff/torus_ingress.toml --record``) gave::

   SIGNOFF FAIL torus_ingress (not signed off): 27 passed; failed: electrical
   fail slew/func/SS: 20 pins over; worst _132649_/A2 0.3341 ns (at most 0.32)
   fail slew/func/FF: 30 pins over; worst _132649_/A2 0.3473 ns (at most 0.32)

Every pin over the limit lies on two nets from one driver (a BUFx10 with 48 loads and a
BUFx3), the select of a ring read port, which gained the dateline bit's multiplexer. Global
route had estimated 245 ps there, so its repair with a 15% margin (272 ps) left them; an
SLVT driver moved them by 2 ps. The same run read IR 1.73% (VDD, 12.1 mV at
``u_sram_b2_s1``) and 1.23% (VSS) with the 148 and 111 feed points of the delivered
floorplan, setup +10.6 ps, hold +6.4 ps, 120.6 mW, and passed DRC on its 72 windows, LVS,
``equiv``, ``routing`` and ``gatesim``. Its row in runs/signoff.csv was not kept.

Fix: flow/grt_post.tcl repairs slew with a 35% margin at global route (a72bf30). On the
first build's global route database a scratch repair with 30% inserted 68 buffers in 41
nets and one with 35% 240 buffers in 143 nets; the net then read 110 ps.

Rebuild from global route
-------------------------

The rebuild (01:41 to 03:37) found 177 slew violations at global route and inserted 291
buffers in 173 nets. Detailed routing ended at 0 violations (575,845 um).
``report_check_types -max_slew -violators`` with the sign-off command's SS and FF
extraction (the close round's) listed no pin.

.. list-table::
   :header-rows: 1

   * - Round
     - Period (ps)
     - Before: WNS, TNS, failing
     - Swaps to SLVT
     - After: WNS
     - Hold SS / FF
   * - ``make close``
     - 969.697
     - -9.4 ps, -41.3 ps, 9
     - 190 (2 passes)
     - +12.7 ps
     - +6.8 / +7.5 ps
   * - ``make eco`` round 1
     - 941.176
     - -15.8 ps, -434.4 ps, 81
     - 570 (2 passes)
     - +11.0 ps
     - +6.8 / +7.5 ps
   * - ``make eco`` round 2
     - 941.176
     - +11.0 ps, 0, 0
     - 0
     - +11.0 ps
     - +6.8 / +7.5 ps

Own checks on the rebuilt layouts: ``make check-floorplan`` 35 checks passed; ``make
check-vt`` 8.0% SLVT (7,117 of 88,919 cells); ``make eco-vt`` 8.6%; ``make eco-touched``
570 of 89,709 (0.64%, Vt swaps only); ``make eco-macros`` 12 kept; ``make
power-sources-check`` passed on the routed database.

Revision 1.1
------------

``make wrap-patch`` on the rebuilt 1.0625 GHz revision: the net finder passed with 36
targets and 50 of 120 optional ones (the read selects of VCs 3 and 7 in halves, joined by
the patch), and the plan has 236 mapped cells, 61 taps and inverters and 6 registers (303
instances). A first start of its detailed route, beside the base's sign-off run and two
compilations of the testbench, was killed for memory (exit 137); the base's second and
third sign-off runs were then stopped by a memory guard to let the route run alone. The
route's first attempt stopped 3 minutes in with DRT-1231 on an untouched net::

   wrap eco: attempt 1 stopped at g_slice\[1\].u_slice.g_vc\[7\].g_entry\[0\].data\[45\]$_DFF_P_/SE, net net17610 routed again

and the second attempt ended at 0 violations (``make wrap-patch`` 90 min in all, 03:54 to
05:24). That pin now joins ``WRAP_REROUTE_PINS`` (358f9e6). The closing rounds (``make
wrap``, own extraction of the patched database):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
   * - routed, before the rounds
     - -174.1
     - -1,132.8
     - 13
     - +7.0 / +6.4
   * - round 1: 234 cells to SLVT in 10 passes
     - -29.8
     - -65.0
     - 4
     - +7.0 / +6.4
   * - round 2: 38 cells to SLVT, registers included, in 5 passes
     - -29.8
     - -63.7
     - 3
     - +7.0 / +6.4

Revision 1.1 is not closed: the rounds stall at -29.8 ps from round 1's sixth pass on, so
the worst path has no cell left that a swap speeds up. Its paths were not read in this
session (an OpenROAD session outside the sign-off command, without its port budgets, gave port
figures that cannot be compared). Run 28 on the frozen RTL read -117.9 ps routed and
closed at +10.1 ps; the patch now has the raw mark in each read check and OR gates for
the halves of VCs 3 and 7, and the read selects are those of the new netlist. The sign-off
command was not run on revision 1.1.

Sign-off of the rebuilt base and 1.0625 GHz revision
----------------------------------------------------

``signoff run signoff/torus_ingress.toml --record --out build/signoff/closed -j 5`` and
``signoff run signoff/torus_ingress_eco.toml --record --out build/signoff/eco -j 5``, side
by side from 05:25 to 06:02, beside ``make wrap``::

   SIGNOFF PASS torus_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 969.7 ps
     - 1.0625 GHz revision, 941.2 ps
   * - Setup at SS (worst path)
     - +12.7 ps (``u_alloc.port_number[3]`` to ``u_alloc.f_vc_ge1[4]``)
     - +11.0 ps (``u_alloc.f_port[11]`` to ``u_alloc.f_vc_ge1[6]``)
   * - Hold at SS, TT, FF
     - +6.8, +8.6, +7.5 ps
     - +6.8, +8.6, +7.5 ps
   * - SRAM-launched endpoints at SS (``make sram-paths`` with the command's SPEF)
     - 6,144, worst +226.7 ps
     - 6,144, worst +198.2 ps
   * - ``electrical``
     - 13 of 13
     - 13 of 13
   * - Port register skew, ``clk_core`` at SS
     - 22.1 ps (at most 48.5)
     - 22.1 ps (at most 47.1)
   * - IR drop, VDD and VSS
     - 1.73% (12.1 mV), 1.23% (8.6 mV)
     - 1.76% (12.4 mV), 1.25% (8.8 mV)
   * - Power at TT on the workload
     - 120.6 mW
     - 123.4 mW
   * - Wire, standard cell area
     - 575,850 um, 12,466 um2
     - same wires and area
   * - Throughput on the workload
     - 262.7 Gb/s
     - 270.7 Gb/s

The IR figures use the 148 VDD and 111 VSS feed points of the delivered floorplan. Both
commands wrote their rows to runs/signoff.csv (``--record``); the file is committed with
these rows.

Views
-----

``make views`` and ``make views-check`` for ``closed`` and ``eco`` (06:04 to 06:10)::

   views check: function constraints at the manifest's clk_core period, 969.697 ps
   VIEWS CHECK PASS: build/views/closed
   views check: function constraints at the manifest's clk_core period, 941.176 ps
   VIEWS CHECK PASS: build/views/eco

``make views-check-fault VIEWS_VARIANT=closed`` caught all three damaged copies, the new
one among them::

   VIEWS CHECK FAIL: the function constraints set the clk_core period to 1000.000 ps, the manifest gives 969.697 ps

Not run
-------

The sign-off command and the views of revision 1.1 (its rounds did not close), the scan shift, gate-level reset, clock tree and clock gate
checks of the project's own scripts on the rebuilt layouts (the command's ``gatesim``
passed on both), ``make xcheck``, CI, and ``make signoff`` of one commit.
