Run 31: ``make signoff`` of b3fdc1b from an empty build
=======================================================

``make signoff`` of b3fdc1b ran in a clean clone of the repository whose ``build`` linked to an
empty folder, on 12 threads, from 13:49:12 on 2026-12-25. The clone lay beside a link to the
lock folder, so the sign-off command's ``lock`` check ran. It was meant as the release run of
the mended RTL (035d789 with revision 1.1's patch of be7ff14). It signed off the base and the
1.0625 GHz revision, and revision 1.1 missed setup and the 1% limit of touched instances, so
nothing was released.

Build and closing rounds
------------------------

``make final`` took 13:49 to 15:29 (detailed routing 14:19 to 15:24, peak near 34 GB),
``make close`` 6 min and ``make eco`` 5 min. The routed netlists of the base and of the
1.0625 GHz revision (``6_final.v`` of ``closed`` and ``eco``) are byte for byte those of run
30, as are the placed database and ``make routed-picture`` of the base (runs/routed_30.png).
The closing rounds read as in run 30: the base from -7.3 ps to +10.4 ps at 969.7 ps with 156
swaps, the 1.0625 GHz revision from -18.1 ps to +10.0 ps at 941.2 ps with 798 and 16 swaps.
The flow repeats exactly at 12 threads, so every figure of those two revisions equals run
30's.

Revision 1.1
------------

``make wrap-patch`` (15:40 to 16:25): the net finder found every target, the plan had 537
mapped cells, 85 taps and inverters and 12 registers (634 instances), and the detailed route
of the touched nets went from 1,379 items to 0 in four iterations (39 min, peak 34.6 GB),
with no DRT-1231 stop.

``make wrap`` (16:25 to 16:34), the patch's own extraction:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
   * - routed, before the rounds
     - -101.9
     - -1,981.4
     - 29
     - +15.0 / +2.8
   * - round 1: 227 cells to SLVT in 10 passes, 5 slowed for hold
     - -27.3
     - -468.2
     - 26
     - +29.1 / +4.3
   * - round 2: 31 cells to SLVT in 3 passes, registers included, and one slew driver
     - -6.9
     - -24.4
     - 11
     - +29.1 / +4.3

``make wrap-touched`` on that database, run by hand in the clone at about 16:40::

   eco touched: added         634
   eco touched: removed         3
   eco touched: resized         0
   eco touched: vt_swapped    256
   eco touched: moved           0
   ECO TOUCHED FAIL: 893 instances touched against 88750 in the base, 1.01% (limit 1.0%)

Every endpoint under +5 ps after the rounds is the next lookahead bit (``lookahead[0]``) of a
staging entry of slice 0, from ``g_raw.header[14]``. The worst, read with the patch's SS
extraction (abridged)::

   Startpoint: g_slice[0].u_slice.g_raw.header[14]$_DFF_P_
   Endpoint: g_slice[0].u_slice.g_vc[6].g_entry[2].g_head.lookahead[0]$_DFFE_PP_
     fanout  cap(fF) slew  delay   time
         5    4.8   54.0   67.8  488.9 v g_raw.header[14]/QN (SDFHx1, SLVT)
                                         ... 15 cells of the raw decoder, all SLVT ...
         1    1.3   19.2   26.6 1096.5 v _103798_/Y (AO21x1, the released raw direction bit)
        34   30.1  132.4   61.5 1158.1 v wrap_eco_raw_merge_cell0/Y (AO21x2, SLVT)
         1    2.2   30.4  110.9 1268.9 v wrap_eco_entry6_2_cell17/Y (OA211x2)
         1    2.2   22.8   30.5 1299.5 v wrap_eco_entry6_2_cell18/Y (AO21x1)
                                 1300.1   data arrival time
                                 1293.2   data required time
                                   -6.9   slack (VIOLATED)

The merged raw direction bit drives the 24 staging entries' selects and the raw decoder's 10
former loads on one net: 172 ps from the merge's input to the entry's next cell, where the
rest of the path is the RTL's own raw decoder, already SLVT. The closing rounds swapped 263
cells (258 for setup, 5 for hold) and could not close it.

The wrap lane and the checks lane
---------------------------------

The wrap lane was stopped at 16:44, before its sign-off command started (it sleeps an hour
after the build), since its revision already missed setup and the touched limit; the machine
then served a trial of the fix below. None of the lane's steps ran: no sign-off command of
revision 1.1, no ``sram-paths``, ``wrap-clock``, ``wrap-macros``, ``wrap-vt``, views or view
comparison in this run. The checks lane ran every step, revision 1.1's included, and each
passed: ``make check-floorplan``, ``make scan-sim`` of the base, ``make check-vt``, ``make
check-clock``, ``make gate-sim``, ``make check-gate-enables``, ``make xcheck``, and on
revision 1.1's database ``make scan-sim`` (16 chains), ``make gate-sim``, ``make
check-gate-enables`` and ``scripts/bench_variant.sh wrap-check``.

Sign-off of the base and the 1.0625 GHz revision
------------------------------------------------

::

   signoff: command verdict SIGNOFF PASS torus_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: eco-command verdict SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both lists of passed checks include ``lock``. The figures of both equal run 30's
(runs/30_signoff_b4b392b.rst), views and ``make sram-paths`` included: setup +10.4 ps and
+10.0 ps, hold +29.3, +16.3 and +4.3 ps at SS, TT and FF, IR 1.73% and 1.77% of VDD, power
120.4 mW and 123.2 mW. ``make check-clock`` read ``clk_core`` skew 104.0 ps at SS and 61.6 ps at FF, as in run 30.
Since revision 1.1's command did not run, ``record`` wrote no row for it, and the rows of the
other two were written with the same figures: runs/signoff.csv is unchanged by run 31, and
its revision 1.1 rows are still run 30's.

The script's last line, ``signoff: every step passed``, and its exit status 0 cover only the
steps that ran: scripts/signoff.sh lists a step as failed only when it ran and failed, so a
lane stopped from outside leaves no trace in its verdict. That is a weakness of the script,
listed in the README; run 31 is not a pass of revision 1.1.

Trial of the split
------------------

Cause and mend: all 11 endpoints under zero after the rounds (-0.0 to -6.9 ps) are staging
entries' ``lookahead[0]`` behind the merged bit's 34 loads. b0f6701 makes eco/wrap_eco.tcl cut those loads, after the
patch's cells are placed, into groups of at most 9 by halving their box along its longer
side, and put each group behind a ``BUFx4_ASAP7_75t_SL`` at its middle on a net of its own
(4 buffers).

The trial ran in the working tree on run 30's build, whose 1.0625 GHz database is byte for
byte run 31's (``make wrap-patch`` on 12 threads, 17:34 to about 18:25, alone on the machine after
a first start at 16:45 beside two sign-off commands was killed for memory). Its detailed
route went to 0 items with no DRT-1231 stop. ``make wrap`` then failed in the extraction::

   fail SS: 4 of 89709 loaded nets have no or partial parasitics (unrouted or open?):
   wrap_eco_raw_direction_new_split0, ..., wrap_eco_raw_direction_new_split3

The nets were routed; each buffer had its net's name, so the timer read the SPEF's internal
nodes (``wrap_eco_raw_direction_new_split0:76``) as pins of that instance and found them
missing (STA-1652). b0f6701 names the buffers ``..._buffer0`` to ``..._buffer3``. In place of
a second route (45 min), a script outside the repository renamed the four instances in the
routed database and wrote its DEF, netlist and GDS again; the router does not read instance
names, but the trial's database is therefore not what the committed script writes.

``make wrap`` on it:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
   * - routed, before the rounds
     - -101.3
     - -958.9
     - 29
     - +14.9 / +2.8
   * - round 1: 225 cells to SLVT, 5 slowed for hold
     - -3.2
     - -5.7
     - 2
     - +29.1 / +4.3
   * - round 2: 15 cells to SLVT and one slew driver
     - +10.4
     - 0
     - 0
     - +29.1 / +4.3

``make wrap-touched``: 638 added, 3 removed, 238 swapped, ``ECO TOUCHED PASS: 879 instances
touched against 88750 in the base, 0.99% (limit 1.0%)``, 8 under the limit. The worst path
before the rounds stays near -101 ps and was not read in this run (in run 30 the ring read
select's ``flight_port`` bits were worst there); the failing endpoints' total fell from
-1,981.4 to -958.9 ps.

The sign-off command on the trial's database, without ``--record``, on 12 threads, 18:42 to
19:02 (``signoff run signoff/torus_ingress_wrap.toml --out build/signoff/wrap_trial31 -j 12``)::

   SIGNOFF PASS torus_ingress_wrap: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +10.4 ps at SS, hold +29.1, +16.3 and +4.3 ps at SS, TT and FF, port register skew
22.5 ps, IR 1.77% of VDD (12.4 mV), power 123.4 mW at TT on the workload, lines 100% and
branches 99.7%, mutants 27 of 30 and 18 of 20 (survivors 14, 18, 22, 94 and 100, as on the
base), ``record`` 21 of 21 against run 30's rows. ``make sram-paths`` with that extraction:
6,160 endpoints, worst +62.2 ps, at staging entries' ``lookahead[0]``. ``make wrap-vt``
9.8% SLVT, ``make wrap-clock`` all 1,886 clock tree cells unchanged, ``make wrap-macros``
12 macros kept. No views were written. This is a trial on a database that the committed
script does not write; it signs nothing off, and the release run must repeat it from an
empty build.

What was not run
----------------

No sign-off command, views, ``sram-paths``, ``wrap-clock``, ``wrap-macros`` or ``wrap-vt`` of
run 31's revision 1.1 (its lane was stopped); no ``signoff run --release``; no second route
of the trial with the committed names; no views of the trial. DRC ran on the command's 72
windows only. The trial's worst path before the rounds was not read.
