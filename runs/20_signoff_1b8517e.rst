Run 20: ``make signoff`` of 1b8517e from a clean checkout
========================================================

``make signoff`` of 1b8517e (RTL 5e91922), from a fresh clone with an empty build, started
at 18:12 on 2026-12-22 on 12 threads, and ended at 20:41. It built the base to GDS, ran the
closing round, and then the three lanes of scripts/signoff.sh side by side.

Verdicts
--------

Both sign-off commands gave SIGNOFF PASS::

   signoff: command verdict SIGNOFF PASS torus_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: eco-command verdict SIGNOFF PASS torus_ingress_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is N/A because the clone has no lock folder beside it; ``signoff lock`` in the
project's working tree, which has one, printed LOCK PASS (0 of 1 locked files missing or
changed). ``antenna``: the kit has no antenna rules. ``rebuilt``: no view is committed, so
none is listed. ``frozen`` is N/A for the base, whose configuration freezes nothing, and
passed 5 of 5 for the ECO.

Every own step passed as well: floorplan, scan shift simulation (16 chains, 13,173 flops),
SLVT share (8.8% base, 9.6% ECO), clock tree (balance within its limit; skew reported,
below), gate-level reset simulation, clock gate enables, four-state reset, ECO touched
instances (703 of 87,749, 0.80%), ECO macros (12 of 12 kept), and the views of both
revisions with their read-back check.

``make signoff`` itself exited 1: scripts/signoff.sh compared the whole verdict line with
``SIGNOFF PASS``, and the line goes on after those two words, so it listed ``command`` and
``eco-command`` as failed steps although both verdicts were SIGNOFF PASS. The comparison
now takes the first two words only (d542a54); run 22 repeats ``make signoff`` with that fix.

Figures
-------

The flow repeated runs 17, 18 and 19 exactly: global route setup -12.97 ps, TNS
-140.79 ps, hold +15.01 ps; detailed route 574,108 um with 0 violations; closing round
226 swaps to +11.8 ps at 969.7 ps; ECO rounds 663 and 40 swaps to +10.0 ps at 941.2 ps;
hold +22.3 ps at SS and +6.9 ps at FF. Stage times: synthesis 2 min 18 s, global placement
4 min 1 s, clock tree 11 min 48 s, global route 9 min 49 s, detailed route 1 h 10 min 56 s,
report 4 min; the build took 1 h 47 min, the closing round 6 min, the lanes 35 min.

Figures recorded by ``--record`` in runs/signoff.csv (base / ECO): setup slack +11.8 /
+10.0 ps, hold slack +6.9 / +6.9 ps, power at TT on the workload 119.6 / 122.4 mW,
throughput 262.7 / 270.7 Gb/s, 55,648 timed endpoints, 2 exceptions, 84,396 synthesized
cells, wire 574,109 um. The bench's workload gave 0.9952 flit per cycle out (4,826 cycles),
the stream run 1.000, head latency 6 cycles with a grant and 5 with the output VC owned.

``make check-clock`` on ``closed`` (sign-off parasitics)::

   clock: SS mean clk_core 413.9 clk_axi 429.1 ps, difference -15.1 ps (limit 30), skew clk_core 51.0 clk_axi 15.9 ps
   clock: FF mean clk_core 248.0 clk_axi 249.1 ps, difference -1.1 ps (limit 30), skew clk_core 37.2 clk_axi 7.2 ps

The ``clk_core`` skew is still 51.0 ps against the goal of about 30 ps (signoff/pending,
run 21).

Release bars on run 20's databases
----------------------------------

``signoff run --release`` on both configurations, in the clone of run 20, 6 threads each,
21:47 to 22:16::

   SIGNOFF PASS torus_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The checks and their items were those of the ``--record`` runs, with ``record`` now
compared: 21 of 21 items within 2% of runs/signoff.csv in each. The DRC deck ran on 72 of
the die's 360 windows at the release too.

A first pair of ``--release`` runs on 1 thread each was started at 20:49 beside run 22's
first ``make signoff`` (12 threads). Detailed routing of run 22 reached 28 GB while the two
sign-off runs held about 18 GB, and the kernel killed the router for memory at 21:31 and
again when ``make close`` started it at 21:40. Run 22 was stopped, the ``--release`` runs
started again at 6 threads with the machine to themselves (above), and run 22 was started
again from an empty build at 22:21, alone but for CI.
