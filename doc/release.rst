Release 1.0 of torus_ingress
============================

Release 1.0 hands over two revisions of the dateline VC ingress port, built
from the frozen RTL of 5e91922 in the outline of f7f5958 (399.76 x 81.54 um):

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - Revision
     - Core clock
     - Database
     - Configuration
   * - Base
     - 969.697 ps (1.03125 GHz)
     - variant ``closed``: the routed block after ``make close``
     - ``signoff/torus_ingress.toml``
   * - ECO
     - 941.176 ps (1.0625 GHz)
     - variant ``eco``: two rounds of threshold-voltage swaps on ``closed``
     - ``signoff/torus_ingress_eco.toml``

Commit and runs
---------------

Version 1.0 is commit 501e389. The commits after it change the README, doc/
and runs/, and 961932b adds two testbench checks after the release (the
released testbench is that of 501e389). 7b34d49 put a third clock skew
attempt into the flow; run 23 signed it off but routed it at 66.1 ps of
``clk_core`` skew, and 5738b99 reverted it, so the flow, scripts and
constraints after 5738b99 are again those of 501e389 (``git diff 501e389``
showed no change in flow/, eco/, scripts/, constraints/, rtl/ or the
Makefile at 5738b99). acbd103 then changed the report line of
``eco/vt_round.tcl`` only: rerun on run 23's base, the round wrote the same
netlist and DEF as before. Both revisions are signed off: ``make signoff`` from a clean clone gave SIGNOFF PASS for both
configurations, and ``signoff run --release`` gave SIGNOFF PASS for both, with
nothing open in the sign-off command's terms. One project goal is not met, the
``clk_core`` skew (open items).

* Run 20 (runs/20_signoff_1b8517e.rst): ``make signoff`` of 1b8517e from a
  clean clone. SIGNOFF PASS for both configurations, every own step passed;
  the script exited 1 on its own verdict comparison, fixed in d542a54.
* ``signoff run --release`` on both configurations, on run 20's databases
  (1b8517e), 21:47 to 22:16 on 2026-12-22, 6 threads each::

     SIGNOFF PASS torus_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS torus_ingress_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  ``record`` passed 21 of 21 items in each, against runs/signoff.csv of run
  20. ``lock`` is N/A in a clone, which has no lock folder beside it;
  ``signoff lock`` in the working tree printed LOCK PASS.
* Run 22 (runs/22_signoff_501e389.rst): ``make signoff`` of 501e389 from a
  clean clone, 22:21 to 00:48, with the fixed script. SIGNOFF PASS for both
  configurations, every own step passed, exit status 0, and every figure as
  in run 20. Its first start, beside the two ``--release`` runs, had been
  killed for memory in detailed routing.

501e389 differs from 1b8517e, the commit of run 20, in
scripts/signoff.sh (the verdict comparison), in the README, doc/ and runs/,
and in the skew trial, which the flow does not read (flow/cts_balance.tcl,
scripts/cts_balance_trial.tcl, scripts/report_clock_groups.tcl, the
``skew-trial`` target, the only change to the Makefile), and in the
signoff/pending row's text. No flow script, constraint, RTL file, ECO script
or sign-off configuration has changed (``git diff 1b8517e``).

Figures and their runs
----------------------

Every figure below is from run 20; run 22 repeated each of them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO
     - Source in run 20
   * - Sign-off verdict
     - SIGNOFF PASS (27 passed)
     - SIGNOFF PASS (28 passed)
     - ``signoff run ... --record``
   * - Setup at SS, function mode
     - +11.8 ps at 969.7 ps
     - +10.0 ps at 941.2 ps
     - slack, 36 of 36 items each
   * - Hold at SS, TT and FF, both modes
     - +6.9 ps (FF)
     - +6.9 ps (FF)
     - slack
   * - Slew and capacitance
     - 13 of 13
     - 13 of 13
     - electrical
   * - Routing violations, wire
     - 0, 574,108 um
     - 0 (wires unchanged)
     - detailed route, routing, drc
   * - Instances touched by the ECO
     -
     - 703 of 87,749 (0.80%)
     - ``make eco-touched``
   * - SLVT share
     - 8.8%
     - 9.6%
     - ``make check-vt``, ``make eco-vt``
   * - Static IR drop, VDD / VSS
     - 1.73% / 1.42%
     - 1.77% / 1.46%
     - ir
   * - Power at TT on the workload
     - 119.6 mW
     - 122.4 mW
     - power
   * - Throughput on the workload
     - 262.7 Gb/s
     - 270.7 Gb/s
     - bench, ``--record``
   * - ``clk_core`` skew at SS (goal about 30 ps)
     - 51.0 ps
     - same tree
     - ``make check-clock``
   * - Testbench, coverage, gate-level simulation
     - 16 of 16, pass, 24 of 24
     - same
     - bench, coverage, gatesim
   * - Mutants at the committed seed, all / control
     - 27 of 30, 17 of 20
     - same RTL
     - mutants
   * - Mutants at seed 2, all / control
     - 26 of 30, 17 of 20
     - same RTL
     - ``--only ...,mutants --seed 2`` on 09cbb9a (same RTL and testbench)

The power and IR figures take the SRAMs' power from their Liberty and from the
2.0 mW each that the specification states (92.2 mW of the base's 119.6 mW is the
SRAMs'), and every timing figure through an SRAM rests on its typical-only
model, so these are estimates.

Open items
----------

* ``clk_core`` skew of 51.0 ps at SS against the goal of about 30 ps
  (``signoff/pending``), a project goal that no sign-off check judges. At
  release two attempts: the fence join of the tree buffers (100.3 to 51.0 ps)
  and a leaf balance after the tree (run 21: 53.7 to 41.5 ps at global
  route), which is not in the flow, since it changes the tree of both
  revisions. A third after the release (run 23) read 33.1 ps at global route
  and 66.1 ps routed and was reverted. Attempt 2 alone, routed as a trial (run 24), read 47.0 ps; it is not
  in the flow.
* Mutant survivors of the released testbench, neither caught nor argued at
  release: at the committed seed the ``give_up`` term in the row counter of
  output VC (0, 2), ``next_idle`` and the ``owned`` term in the grant of
  output VC (2, 3); at seed 2 the reset value of ``xbar_flit_head``'s
  register, ``f_reach_idle[3]``, the ``ready`` compare, and the ``stale``
  terms of output VCs (0, 4), (5, 7) and (3, 4). A testbench change after the
  release catches the ``ready`` compare and doc/verification.rst argues the
  others (Mutants on the frozen RTL).
* The placed slack at 941.2 ps missed zero by 28.5 ps (review row R48); the
  ECO closed that period on the routed block.
* ``lock`` is N/A in a clean clone, which has no lock folder beside it;
  ``signoff lock`` in the working tree printed LOCK PASS.
* The DRC deck ran on 72 of the die's 360 windows, drawn by a seed. Eight
  more draws on the base passed and covered, with the default draw, 253 of
  the 360 windows (runs/22_signoff_501e389.rst); the other 107 were not
  checked.

Review rows still open
----------------------

None of the rows in doc/design_review.rst is open at this commit.

Version 1.1
-----------

Version 1.1 adds revision 1.1, the wraparound enable (register ``WRAP``), as a
functional ECO on the 1.0625 GHz revision, and hands it over for tapeout in
its place. Release 1.0 (501e389) stays the release of the two revisions of
1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - Revision
     - Core clock
     - Database
     - Configuration
   * - 1.1
     - 941.176 ps (1.0625 GHz)
     - variant ``wrap``: the patch (``make wrap-patch``) and two closing
       rounds (``make wrap``) on ``eco``
     - ``signoff/torus_ingress_wrap.toml``

Three structures of the netlist patch were tried: run 25 (-650.0 ps at
941.2 ps, review row W14), run 26 (-299.2 ps, review row W16) and the third,
first closed in run 27 on a database of that session.

* Run 28 (runs/28_signoff_d776b59.rst): ``make signoff`` of d776b59 from a
  clean clone beside the lock folder, 07:57 to 13:13 on 2026-12-24. SIGNOFF
  PASS for all three configurations (28, 29 and 29 checks passed, ``lock``
  among them), every own step passed, exit status 0. Revision 1.1: setup
  +10.1 ps at SS, hold +7.6 ps at FF, 560 instances touched (0.64%), router
  report 0 items, SLVT 10.1%, clock tree cells and macros unchanged, views
  read back and their abstract and pin order equal to the 1.0625 GHz
  revision's, power 122.5 mW (94.2 mW in the SRAMs by the sign-off count),
  IR 1.77%.
* ``signoff run signoff/torus_ingress_wrap.toml --release`` on run 28's
  database, in its clone, 14:00 to 14:31 on 2026-12-24, 6 threads::

     SIGNOFF PASS torus_ingress_wrap: 30 passed; not applicable: antenna, rebuilt, levels, faults

  ``record`` passed 21 of 21 items against run 28's row in runs/signoff.csv.
* DRC with further seeds on run 28's revision 1.1 (``--only drc --seed N``,
  seeds 2 to 11, 14:00 to 14:58): each passed, and with the default draw they
  cover 264 of the die's 360 windows; the other 96 were not checked and are
  listed in the run record.
* CI (``.ci/run`` in a clean clone with an empty HOME) passed 7 of 7 steps in
  11 min 3 s on 47c99cb.

Version 1.1 is the commit "Release 1.1", which first records these results. It differs from
d776b59, the commit of run 28, in the README, doc/, runs/ and
signoff/pending, and in the DRC window tally (scripts/drc_windows.py, its
fault case and two Makefile targets), which the build does not read; no
flow script, constraint, RTL file, patch, ECO script or sign-off
configuration has changed (``git diff d776b59 -- flow eco rtl tb constraints
signoff/*.toml design*.json``).

Open items of version 1.1: the ``clk_core`` skew goal (as in 1.0; 50.9 ps in
run 28), the weakness of the patch's detailed route on a new DRT-1231 pin
(README), the ``clk_core`` input setup of revision 1.1's models, about 100 ps
more than in 1.0's, with its path not identified, and the 96 DRC windows
that no draw has checked. Review rows still open: none.

Faults found after version 1.1
------------------------------

Versions 1.0 and 1.1 are built from the RTL of 5e91922, which carries four faults
found after their release (review rows F1 to F3 and F7):

* After a write of ``ROWLIM`` below the count of packets in a row, the block can
  release an output VC with ``xbar_release_valid`` and send a head on it in the next
  cycle, on an output VC that the output may already have granted to another port.
* A head decoded in D that waits in its ring while ``COORD`` or ``SIZE`` is written
  leaves with the dateline class of the new coordinates, and in version 1.1 is checked
  for a missing link against the new ``WRAP`` and ``COORD``.
* A request can rise in the first cycle after ``ENABLE`` falls, for a head staged
  behind one that was picked with its grant, so the output VC is granted while
  traffic is stopped.
* A head buffered while ``ENABLE`` was low and refilled into staging takes its output
  VC there, but its next lookahead only when it is sent. A write of ``COORD`` or
  ``SIZE``, and in version 1.1 of ``WRAP``, while it waits gives it the output VC of
  one configuration and the lookahead of another.

Software that writes ``ROWLIM`` only while ``ENABLE`` is low, and writes the routing
registers only while the block holds no flit (``STATUS.EMPTY``), avoids the first,
second and fourth.
The third cannot be avoided by software. The constraints of both versions also time the
SRAM at SS with a 10% derate only (F4), and the function constraints handed over with
the 1.0625 GHz revisions give 969.697 ps unless ``CORE_PERIOD_PS`` is set (F6). The RTL
of de3bc1e mends the first three faults and that of 035d789 the fourth.
No version carries these mends yet: the README gives the state of the layouts of the
mended RTL.
