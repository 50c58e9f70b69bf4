Run 28: ``make signoff`` of d776b59 with the three revisions
=============================================================

``make signoff`` of d776b59 (RTL 5e91922, revision 1.1 as eco/wrap.patch of 46544a1),
from a fresh clone with an empty build, placed beside the lock folder, on 12 threads with
the machine to itself, from 07:57 to 13:13 on 2026-12-24 (5 h 16 min). It built the base
to GDS, ran ``make close`` and ``make eco``, patched and routed revision 1.1 (``make
wrap-patch``) and closed it (``make wrap``), and then ran the four lanes of
scripts/signoff.sh. It ended with every step passed and exit status 0::

   signoff: command verdict SIGNOFF PASS torus_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: eco-command verdict SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: wrap-command verdict SIGNOFF PASS torus_ingress_wrap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: every step passed

``lock`` passed in all three, since the clone stood beside the lock folder. Each command
ran with ``--record``; the base's and the ECO revision's rows in runs/signoff.csv came out
unchanged, and revision 1.1's row changed in four figures against run 27's (setup, hold,
power, wire length; below). The file is copied from the clone into the repository.

Stage times
-----------

Build to GDS 2 h 7 min (07:57 to 10:04), ``make close`` 8 min, ``make eco`` 5 min, ``make
wrap-patch`` 61 min (its detailed route 53 min elapsed, peak 35.9 GB), ``make wrap`` 10 min,
and the lanes 1 h 45 min (11:28 to 13:13; revision 1.1's command 12:28 to 13:11). The
build was 24 minutes slower than run 22's on this machine; no other job ran beside it.

Base and 1.0625 GHz revision
----------------------------

Every figure as in runs 20 and 22: base setup +11.8 ps at 969.7 ps, ECO +10.0 ps at
941.2 ps, hold +6.9 ps at FF in both, 574,108 um of wire, 226 and 703 swaps, ``clk_core``
skew 51.0 ps, power 119.6 and 122.4 mW, IR 1.73% and 1.77%.

Revision 1.1
------------

The patch (301 instances) was placed as in run 27. Its detailed route named both known
scan enable pins' nets from the start (``WRAP_REROUTE_PINS``) and did not stop: from
2,602 items in its first pass to 1,237, 1,209, 34 and 0 in four iterations, with no
DRT-1231 and no retry, 579,950 um of wire and 1,027,720 vias. The router's own report
ends at 0 items (run 27's retry had left 1,206).

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold SS / FF (ps)
     - Touched (total)
   * - routed, before the rounds (own extraction)
     - -117.9
     - -1,055.3
     - 21
     - +24.4 / +7.6
     - 301 (0.34%)
   * - round 1 (``wrap_round1``): 217 cells to SLVT
     - -4.2
     - -11.1
     - 3
     - +24.4 / +7.6
     -
   * - round 2 (``wrap``): 56 cells to SLVT in 5 passes, registers included, and one
       slew driver (``wrap_eco_copy_cell3``)
     - +10.1
     - 0.0
     - 0
     - +24.4 / +7.6
     - 560 (0.64%)

Each round extracted its own input database; swaps move no wire. The hold margin of 15 ps
was kept only at the 24 register inputs that the patch reaches.

Sign-off of revision 1.1 (``build/signoff/wrap`` of the clone): setup +10.1 ps at SS,
hold +7.6 ps at FF, +15.8 ps at TT and +24.4 ps at SS, ``electrical`` 13 of 13, ``equiv``,
``frozen``, ``routing`` (router 0 items), LVS, DRC on its 72 windows (0 violations),
``clk_core`` skew 50.9 ps, power 122.5 mW at TT on the workload (94.2 mW of it in the
SRAMs, 28.3 mW in the standard cells), IR 1.77% (12.4 mV), coverage 100% of lines and 282
of 283 branches, mutants 27 of 30 and 18 of 20.

Own steps of revision 1.1: ``wrap-touched`` 560 of 87,749 (0.64%, limit 1%: 301 added, 259
swapped, 0 moved or removed), ``wrap-clock`` (1,883 clock tree cells unchanged),
``wrap-macros`` (12 kept), ``wrap-vt`` (SLVT 10.1%), scan shift (16 chains, 13,179 flops),
gate-level reset, clock gate enables, the bound checker (22,711 heads, 11,156 landings, 0
mismatches), views and their read-back, and ``wrap-views-compare``: the abstract (9,391
lines) and the pin order (1,132 lines) equal the 1.0625 GHz revision's.

Timing models
-------------

``scripts/model_figures.py build/views/eco build/views/wrap`` on this run's views, in ps,
outputs at 10 fF. Each corner's model was written in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz revision, SS / TT / FF
     - Revision 1.1, SS / TT / FF
   * - Largest setup at an input, ``clk_core``
     - -90 / -104 / -102
     - 17 / -14 / -22
   * - Largest hold at an input, ``clk_core``
     - 304 / 220 / 188
     - 305 / 221 / 189
   * - Clock-to-output, ``clk_core``
     - 512-668 / 378-487 / 300-383
     - 513-670 / 379-488 / 301-384
   * - ``clk_axi`` setup, hold, clock-to-output
     - 233, 315, 565-613 at SS
     - 234, 315, 567-613 at SS

The largest setup at a ``clk_core`` input grew by about 100 ps at every corner in revision
1.1. Which input path this is was not read in this session; the link inputs reach slice
0's capture check, which the patch extends, so the chip level must time its link inputs
with revision 1.1's models, not with those of revision 1.0.

Release bars on run 28's revision 1.1
-------------------------------------

``signoff run signoff/torus_ingress_wrap.toml --release --out build/signoff/wrap_release
-j 6`` in run 28's clone, 14:00 to 14:31, beside two DRC seed streams of 4 threads each::

   SIGNOFF PASS torus_ingress_wrap: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 21 of 21 items against the row that run 28's ``--record`` wrote
(setup +10.1 ps, hold +7.6 ps, 122.5 mW, 579,950 um). ``lock`` passed. The DRC deck ran
on the default draw of 72 windows, as in every run.

DRC on further window draws of revision 1.1
-------------------------------------------

``signoff run signoff/torus_ingress_wrap.toml --only drc --seed N --out
build/signoff/drc_wrap_seedN -j 4`` (what ``make drc-seed DRC_SEED=N`` runs) on run 28's
revision 1.1, in two streams of 4 threads from 14:00, about 10 minutes a seed: seeds 2 to
11 each passed (3 of 3 items, 0 violations). Seeds 12 and 13 were stopped unfinished at
15:00 to land the session, and are not counted. ``scripts/drc_windows.py`` (``make
drc-windows``) read every draw's clips back, with the command's own default draw
(``build/signoff/wrap``), and printed (``#`` checked, ``.`` never checked, north row
first)::

   build/signoff/wrap: drc pass, 0 violations, 72 windows, 72 not in an earlier folder
   build/signoff/drc_wrap_seed2: drc pass, 0 violations, 72 windows, 50 not in an earlier folder
   build/signoff/drc_wrap_seed3: drc pass, 0 violations, 72 windows, 39 not in an earlier folder
   build/signoff/drc_wrap_seed4: drc pass, 0 violations, 72 windows, 33 not in an earlier folder
   build/signoff/drc_wrap_seed5: drc pass, 0 violations, 72 windows, 19 not in an earlier folder
   build/signoff/drc_wrap_seed6: drc pass, 0 violations, 72 windows, 14 not in an earlier folder
   build/signoff/drc_wrap_seed7: drc pass, 0 violations, 72 windows, 9 not in an earlier folder
   build/signoff/drc_wrap_seed8: drc pass, 0 violations, 72 windows, 4 not in an earlier folder
   build/signoff/drc_wrap_seed9: drc pass, 0 violations, 72 windows, 10 not in an earlier folder
   build/signoff/drc_wrap_seed10: drc pass, 0 violations, 72 windows, 9 not in an earlier folder
   build/signoff/drc_wrap_seed11: drc pass, 0 violations, 72 windows, 5 not in an earlier folder
   layout: build/flow/torus_ingress/wrap/results/6_final.gds sha256 b47614bcef6c3ee4
   grid: 40 x 9 windows of 9.994 x 9.060 um on the 399.76 x 81.54 um die
   covered: 264 of 360 windows
     .#...#..#####..###.#####......#.#.#...##
     .#####.########.#########.#..###.#######
     #############.#############..######.####
     .######..###############.#.##..#########
     .#.#####.###############.#####.###..###.
     .#.###.####.###########..####.###.#.####
     #######################.###########...#.
     .........##############.#######.........
     .#..#.#.#.##########.#..########........
   unchecked (column, row from the south-west corner): 0,0 2,0 3,0 5,0 7,0 9,0 20,0 22,0 23,0 32,0 33,0 34,0 35,0 36,0 37,0 38,0 39,0 0,1 1,1 2,1 3,1 4,1 5,1 6,1 7,1 8,1 23,1 31,1 32,1 33,1 34,1 35,1 36,1 37,1 38,1 39,1 23,2 35,2 36,2 37,2 39,2 0,3 2,3 6,3 11,3 23,3 24,3 29,3 33,3 35,3 0,4 2,4 8,4 24,4 30,4 34,4 35,4 39,4 0,5 7,5 8,5 24,5 26,5 29,5 30,5 13,6 27,6 28,6 35,6 0,7 6,7 15,7 25,7 27,7 28,7 32,7 0,8 2,8 3,8 4,8 6,8 7,8 13,8 14,8 18,8 24,8 25,8 26,8 27,8 28,8 29,8 31,8 33,8 35,8 36,8 37,8
   DRC WINDOWS DONE

So 264 of the 360 windows were checked and 96 were not; they are listed above by column
and row from the south-west corner, 9.994 x 9.060 um each. The draws favour the middle of
the die: the west and east ends of the two southern rows and the northern row hold most of
the unchecked windows, and each further seed added fewer new windows (4 to 10 from seed 7
on). Further seeds were not run in this session.
