Run 22: ``make signoff`` of 501e389, the release commit
======================================================

``make signoff`` of 501e389 (version 1.0, RTL 5e91922) from a fresh clone with an empty
build, on 12 threads with the machine to itself but for CI, from 22:21 on 2026-12-22 to
00:48. It is the first run of the fixed verdict comparison in scripts/signoff.sh, and it
ended with every step passed and exit status 0::

   signoff: command verdict SIGNOFF PASS torus_ingress: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff: eco-command verdict SIGNOFF PASS torus_ingress_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff: every step passed

The own steps passed as in run 20: floorplan, scan shift (16 chains, 13,173 flops), SLVT
share (8.8% and 9.6%), clock tree, gate-level reset, clock gate enables, four-state reset,
ECO touched instances (703 of 87,749, 0.80%), ECO macros, and the views of both revisions
with their read-back check.

The run repeated run 20 figure for figure: global route -12.97 / -140.79 ps and hold
+15.01 ps, 574,108 um of wire, the closing round (226 swaps from -31.4 ps on 41
endpoints), the ECO rounds (663 and 40 swaps from -16.8 ps on 111 endpoints), the clock
tree (``clk_core`` skew 51.0 ps at SS, means 15.1 ps apart), and runs/signoff.csv, which
``--record`` rewrote with the same 38 figures.

Stage times: synthesis 2 min 18 s, global placement 4 min 11 s, clock tree 11 min 41 s,
global route 9 min 37 s, detailed route 1 h 7 min 34 s; the build took 1 h 43 min, the
closing round 6 min and the lanes 38 min.

``signoff run --release`` was run on run 20's databases (its record), not again on this
run's, which repeat them.

DRC on other windows
--------------------

The DRC deck runs on 72 of the die's 360 windows, drawn by a seed. After the run,
``signoff run signoff/torus_ingress.toml --only drc --seed N`` on this run's ``closed``
database passed for every seed from 2 to 9 (3 of 3 items each, 7 to 11 minutes on 4 to 6
threads). Read back from the window files that each draw wrote, the default draw and these
eight covered 253 distinct windows of the 360 (70%); the other 107 were not checked. The
ECO revision, whose wires are those of the base, was checked only by its own default draw.
