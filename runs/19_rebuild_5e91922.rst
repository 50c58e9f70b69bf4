Run 19: rebuild of the frozen RTL on a new machine (6e349e3)
============================================================

The machine of runs 17 and 18 was shut down while both sign-off runs of 07:28 were going,
and the next session's checkout came without its build. ``make final`` of 6e349e3 (RTL
5e91922, 12 threads) was started from an empty build at 14:20 on 2026-12-22, and
``make close`` after it.

Repeatability
-------------

The run repeated run 17 figure for figure wherever the two were compared:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - Global route, setup WNS / TNS at SS (ps)
     - -12.97 / -140.79
     - -12.97 / -140.79
   * - Global route, worst hold (ps)
     - +15.01
     - +15.01
   * - Detailed route, wire length (um)
     - 574,108
     - 574,108
   * - Closing round, before: WNS / TNS / failing endpoints
     - -31.4 / -240.7 / 41
     - -31.4 / -240.7 / 41
   * - Closing round, cells swapped, WNS after (ps)
     - 226, +11.8
     - 226, +11.8

Stage times on this machine (12 threads): synthesis 2 min 25 s, global placement 4 min
49 s, clock tree 12 min 25 s, global route 8 min 35 s, detailed route 1 h 15 min (peak
35 GB), fill, report and GDS about 10 min; the closing round with the sign-off extraction
of the base about 15 min. The same stages took about 2.5 times as long on the machine of
run 17.

Sign-off
--------

The sign-off command on ``closed`` (``--record``, 10 threads) and ``make eco`` were
started side by side at 16:35. What they gave is written below if they ended before the
session did; otherwise they were lost.

By 17:05 the base's sign-off run (``signoff run signoff/torus_ingress.toml --record
--out build/signoff/closed -j 10``, started 16:35) had passed every check that it had
finished, gate simulation included, which had failed in run 17 on the testbench fault fixed
in 11896c8: lock, placement, size, structure, design, grid, equiv, macros, crossings, lvs,
electrical (13 of 13), parasitics, slack (36 of 36), corners, bench (16 of 16), coverage,
routing, gatesim (24 of 24), power, drc, mutants, rtl and ir, each PASS; frozen, rebuilt
and antenna were N/A. Its verdict line had not yet been printed when this record was
written, so the verdict is not known.

``make eco`` repeated run 18's rounds exactly: round 1 swapped 663 cells (setup -9.4 ps,
TNS -14.1 ps, 5 failing endpoints at 941.2 ps), round 2 swapped 40 launching registers
(setup +10.0 ps, TNS 0), hold +22.3 ps at SS and +6.9 ps at FF. The ECO's sign-off run was
not started: too little of the session was left.
