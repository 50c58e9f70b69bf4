Run 24: clock skew, attempt 2 routed
====================================

Run 21 judged the leaf balance after the tree (``flow/cts_balance.tcl``, attempt 2) at
global route only. Run 23 showed that global route misjudges the routed balance, so this
run routed attempt 2 alone to read its routed skew. It is a trial beside the flow, not a
sign-off run: a clone of 5738b99 (the release flow) with one line added to
``flow/cts_post.tcl``, right after ``cts_gates.tcl``::

   source $::env(FLOW_PROJECT_ROOT)/flow/cts_balance.tcl

It started from run 23's placement (the synthesis, floorplan and placement keys of the two
commits are equal, checked before the start), on 12 threads, from 05:42 to 07:44 on
2026-12-23, through ``make final``. No closing round, ECO round or sign-off command was
run on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release flow (runs 20, 22)
     - Attempt 2 (this run)
     - Attempt 3 (run 23)
   * - ``clk_core`` skew at global route (``scripts/report_clock_groups.tcl``)
     - 53.7 ps (run 21)
     - 41.5 ps (423.0 to 464.5), as run 21
     - 33.1 ps
   * - ``clk_core`` skew routed, SS / FF (``make check-clock``)
     - 51.0 / 37.2 ps
     - **47.0** / 36.8 ps (386.7 to 433.7 at SS)
     - 66.1 / 48.7 ps
   * - Means of ``clk_core`` and ``clk_axi`` at SS
     - 15.1 ps apart
     - 410.8 and 429.0 ps, 18.3 ps apart
     - 17.0 ps apart
   * - Setup WNS / TNS at SS, global route
     - -12.97 / -140.79 ps
     - -9.55 / -33.95 ps
     - -9.55 / -33.95 ps
   * - Detailed route
     - 0 violations, 574,108 um
     - 0 violations, 573,492 um
     - 0 violations, 573,575 um

Attempt 2 takes 4 ps off the routed skew at SS, against the 12 ps that global route
promised. Its earliest registers (386.7 ps) are as early as attempt 3's west-end leaves
(385.8 ps); its latest (433.7 ps) are 18 ps earlier than attempt 3's, whose global-route
pads made the padded gated branches late. The routed figure confirms what run 23 found:
the estimates before detailed routing misplace the gated branches against the ungated
ones by about as much as the fixes move them.

Not done
--------

Attempt 2 is not in the flow. Taking it in changes the tree of both revisions, and the
closing round, the ECO rounds and both sign-off runs would have to be run again (about
three hours on this machine); that did not fit the session. Its hold, setup after the
rounds and sign-off verdict are therefore not known, and 47.0 ps is a routed reading of a
trial, not a signed-off figure.
