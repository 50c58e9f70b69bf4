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

Status of this note
-------------------

This note describes the state at the commit that carries it. The figures come
from run 17 (base) and run 18 (ECO), which were built in one working tree from
the committed flow, stage by stage as the flow changed (commits 8f47603 to
2e36178), and not from one clean checkout. ``make signoff`` from a clean
checkout of one commit, which rebuilds both revisions, and ``signoff run
--release`` on both configurations have not been run yet, so version 1.0 is
not released.
The verdicts of the two sign-off runs are given in the README's status once
they have ended.

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO
     - Run
   * - Setup at SS, function mode
     - met (round's own timing +11.8 ps)
     - met (+10.0 ps)
     - 17, 18
   * - Hold at SS, TT and FF, both modes
     - met
     - met
     - 17, 18
   * - Slew and capacitance
     - met
     - met
     - 17, 18
   * - Routing violations
     - 0
     - 0 (wires unchanged)
     - 17
   * - Instances touched by the ECO
     -
     - 703 of 87,749 (0.80%)
     - 18
   * - SLVT share
     - 8.8%
     - 9.6%
     - 17, 18
   * - ``clk_core`` skew at SS
     - 51.0 ps (goal about 30)
     - same tree
     - 17
   * - Testbench, coverage
     - pass
     - same RTL
     - 17
   * - Mutants, committed seed and seed 2
     - 27 and 26 of 30 (all), 17 and 17 of 20 (control)
     - same RTL
     - testbench of b89ec49

Open items
----------

* ``clk_core`` skew of 51.0 ps at SS against the goal of about 30 ps
  (``signoff/pending``).
* The clean ``make signoff`` of one commit and ``signoff run --release``.
* Two seed-2 mutant survivors neither caught nor argued (doc/verification.rst,
  Mutants on the frozen RTL).

Review rows still open
----------------------

None of the rows in doc/design_review.rst is open at this commit.
