Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup figures at the
slow corner with ideal clocks and placement parasitics, worst hold is the lowest hold slack
of either corner. Overflow is the share of routing tiles that global placement left
overflowed. Area is the standard cell area without taps. The SRAM timing rests on a
typical-only model, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Commit
   * - `First placement <01_first_placement.rst>`_
     - detailed placement
     - -266.9
     - -1,133,634
     - -12.3
     - 0.93%
     - not routed
     - 7,998
     - 55,880
     - RTL between 5885b7e and 4b3c9e1, flow uncommitted
   * - `Placement of 4b3c9e1 <02_rtl_4b3c9e1.rst>`_
     - detailed placement
     - -322.7
     - -1,392,917
     - -0.9
     - 1.35%
     - not routed
     - 8,090
     - 57,716
     - 4b3c9e1 (d87b51c rebuilt to the same netlist and placement), flow uncommitted
   * - `Placement density 0.50 <03_density_050.rst>`_
     - detailed placement
     - -379.4
     - -1,772,237
     - not measured
     - 1.22%
     - not routed
     - 8,097
     - 57,817
     - 4b3c9e1, flow uncommitted
   * - `Pick loop restructure <04_pick_loop_restructure.rst>`_
     - detailed placement
     - -240.1
     - -338,195
     - not measured
     - not measured
     - not routed
     - not measured
     - not measured
     - 44c05f5 with a restructured allocator, not merged
   * - `East fence <05_fences_4b3c9e1.rst>`_
     - detailed placement
     - -318.7
     - -1,307,779
     - -0.1
     - 1.65%
     - not routed
     - 8,048
     - 57,348
     - 4b3c9e1, flow uncommitted
   * - `East and allocator fences <05_fences_4b3c9e1.rst>`_
     - detailed placement
     - -555.9
     - -2,432,183
     - -7.9
     - 2.47%
     - not routed
     - 8,125
     - 58,091
     - 4b3c9e1, flow uncommitted
   * - `Placement of 3dec5db <06_rtl_3dec5db.rst>`_
     - detailed placement
     - -260.6
     - -1,041,466
     - -16.0
     - 1.33%
     - not routed
     - 7,891
     - 54,771
     - 3dec5db, flow uncommitted
   * - `Placement of a3e64f0 <07_rtl_a3e64f0.rst>`_
     - detailed placement, chains stitched
     - -258.7
     - -1,167,194
     - -8.4
     - 1.19%
     - not routed
     - 7,928
     - 55,277
     - a3e64f0, flow 991a2d2
   * - `Clock tree and routing trial <08_trial_route_a3e64f0.rst>`_
     - GDS and a whole sign-off run, without repair after the tree
     - -452.7 before the stopped repair; sign-off -508.3
     - -1,594,434 before repair
     - sign-off -99.5
     - no overflow at global route
     - 0 violations
     - not measured
     - not measured
     - a3e64f0, first tree hook (no gate delays, uncommitted), no repair; see the record
   * - `Placement and clock tree of 2c34826 <09_rtl_2c34826.rst>`_
     - global route with hold repair; detailed routing stopped unfinished at the end of that session
     - -211.9 placed, -290.8 after the tree, -326.2 at global route
     - -776,113 placed, -1,186,737 after the tree, -1,505,881 at global route
     - +1.0 at global route
     - 1.73% at placement, none at global route
     - not routed
     - not measured
     - 60,338 placed, 74,114 after the tree
     - 2c34826, flow f0c27cb
   * - `Clean build and sign-off of 5dff620 <10_release_5dff620.rst>`_
     - detailed routing stopped in iteration 2 (6,691 violations after iteration 1) when the session ended; no GDS, no verdict
     - -196.9 placed, -278.5 after the tree, -385.3 at global route
     - -854,232 placed, -1,272,550 after the tree, -1,835,720 at global route
     - +12.9 after the tree, -42.0 at global route
     - none at global route
     - not routed
     - 10,836 synthesized
     - 57,305 synthesized, 69,459 after the tree, 75,456 at global route
     - 5dff620 (RTL b4ffed9)
   * - `Hold repair, scan order, tree and layers <11_hold_repair_5dff620.rst>`_
     - scratch sessions on run 10's tree database
     - -264.5 at global route with resistance-aware layers (-385.3 without)
     - -1,265,688 at global route with resistance-aware layers
     - +15.0 after hold repair with HB cells (5,937 cells against 11,722)
     - not measured
     - not routed
     - not measured
     - not counted
     - 5dff620, flow changes 0828512 and 2ed8091
   * - `Clean build and sign-off of 2ed8091 <12_release_2ed8091.rst>`_
     - GDS and the sign-off command (``make signoff`` from a clean clone)
     - -196.9 placed, -278.5 after the tree, -263.5 at global route; sign-off -311.9 at SS
     - -854,232 placed, -1,275,166 after the tree, -1,270,215 at global route
     - +12.5 after the tree, +9.1 at global route; sign-off -5.3 at FF
     - none at global route
     - 0 router violations; 34,751 markers of the kit's deck (see the record)
     - 10,836 synthesized
     - 57,305 synthesized, 74,797 routed
     - 2ed8091 (RTL b4ffed9)
   * - `Restructured RTL 40e0e3b <13_rtl_40e0e3b.rst>`_
     - clock tree (scratch worktree)
     - -154.7 placed, -210.2 after the tree
     - -19,450 placed, -55,592 after the tree
     - +11.3 after the tree
     - 1.02%
     - not routed
     - 11,013 placed
     - 79,987 placed, 91,766 after the tree
     - 40e0e3b with the outline of f7f5958
   * - `Placement of b04fb10 <14_rtl_b04fb10.rst>`_
     - detailed placement
     - -75.5
     - -4,977
     - not judged
     - 0.91%
     - not routed
     - 11,222
     - 81,515
     - b04fb10
   * - `Placement of 5e91922, frozen RTL <15_rtl_5e91922.rst>`_
     - detailed placement
     - -0.0 (-28.5 at 941.2 ps)
     - -0 (-339 at 941.2 ps)
     - not judged
     - 0.70%
     - not routed
     - 11,152
     - 79,782
     - 5e91922
   * - `Clock tree of 5e91922 <16_cts_5e91922.rst>`_
     - clock tree
     - +30.0 after the tree (30 ps margin met)
     - 0 after the tree
     - +12.7 after the tree
     - 0.70%
     - not routed
     - 12,129 after the tree
     - 87,469 after the tree (4,748 hold cells)
     - 5e91922, flow a8d0d97
   * - `Routed block of 5e91922, closing round <17_route_5e91922.rst>`_
     - GDS, sign-off
     - -31.4 routed, +11.8 after ``make close`` (sign-off: slack passes)
     - -240.7 routed, 0 after ``make close``
     - +6.9 (FF)
     - 0 (global route)
     - 0 violations
     - 12,160
     - 87,737
     - 5e91922, flow 2e36178
   * - `ECO revision at 941.2 ps <18_eco_5e91922.rst>`_
     - GDS, sign-off
     - +10.0 at 941.2 ps (from -16.8)
     - 0 (from -758.2)
     - +6.9 (FF)
     - unchanged
     - unchanged wires
     - 12,160
     - 87,737 (703 swapped)
     - 5e91922, flow 2e36178
   * - `Rebuild <19_rebuild_5e91922.rst>`_
     - closing round (sign-off started)
     - as run 17
     - as run 17
     - as run 17
     - none at global route
     - 0 (574,108 um, as run 17)
     - as run 17
     - as run 17
     - 5e91922, flow 6e349e3
   * - `make signoff, both revisions <20_signoff_1b8517e.rst>`_
     - GDS, both sign-off runs: SIGNOFF PASS
     - as run 17; +11.8 (base), +10.0 at 941.2 ps (ECO) after the rounds
     - as run 17; 0 after the rounds
     - +6.9 (FF)
     - none at global route
     - 0 (574,108 um)
     - 12,160
     - 87,737
     - 5e91922, flow 1b8517e
   * - `Clock skew trial <21_skew_trial_5e91922.rst>`_
     - global route (variant beside the flow)
     - -9.55 at global route
     - -34.49 at global route
     - +15.01
     - none at global route
     - not routed
     - not read
     - not read
     - 5e91922, flow 1b8517e with flow/cts_balance.tcl
   * - `make signoff of the release commit <22_signoff_501e389.rst>`_
     - GDS, both sign-off runs: SIGNOFF PASS, every step passed
     - as run 20
     - as run 20
     - +6.9 (FF)
     - none at global route
     - 0 (574,108 um)
     - 12,160
     - 87,737
     - 5e91922, flow 501e389
   * - `Clock skew attempt 3, make signoff <23_skew_attempt3_7b34d49.rst>`_
     - GDS, both sign-off runs: SIGNOFF PASS; flow reverted for its skew
     - -9.55 at global route; +10.3 (base), +10.2 at 941.2 ps (ECO) after the rounds
     - -33.95 at global route; 0 after the rounds
     - +1.1 (FF)
     - none at global route
     - 0 (573,575 um)
     - 12,168
     - 87,816
     - 5e91922, flow 7b34d49
   * - `Clock skew attempt 2 routed <24_skew_attempt2_routed_5738b99.rst>`_
     - GDS (trial beside the flow, no rounds, no sign-off)
     - -9.55 at global route
     - -33.95 at global route
     - not read
     - none at global route
     - 0 (573,492 um)
     - not read
     - not read
     - 5e91922, flow 5738b99 with flow/cts_balance.tcl sourced
   * - `Revision 1.1 patch <25_wrap_patch_6434d9b.rst>`_
     - patch routed on the ECO revision, one closing round; no sign-off run
     - -650.0 at 941.2 ps before the round, -371.4 after it (the round's extraction)
     - -200,687 before, -51,398 after
     - +6.6 (FF)
     - not read
     - routing check 0 (581,100 um); router's own report 2,214 non-default spacing items
     - not read
     - 87,749 + 433
     - 5e91922 with eco/wrap.patch, flow 6434d9b
   * - `Revision 1.1, second patch <26_wrap_patch2_c1020b5.rst>`_
     - patch routed on the ECO revision, one closing round; no sign-off run
     - -299.2 at 941.2 ps before the round, -229.2 after it (the round's extraction)
     - -32,741 before, -18,408 after
     - +8.0 (FF)
     - not read
     - routing check 0 (586,061 um); router's own report 3,259 items
     - not read
     - 87,749 + 532
     - 5e91922 with eco/wrap.patch of c1020b5, flow c1020b5
   * - `Revision 1.1, third patch <27_wrap_patch3.rst>`_
     - patch routed on the ECO revision, two closing rounds; SIGNOFF PASS (29 passed, ``--record``) after a slew pass on one patch driver
     - -8.4 placed (``make wrap-judge``), -136.1 routed before the rounds, +5.8 after them (sign-off +5.8)
     - -8.5 placed, -1,246.0 routed, 0.0 after
     - +6.9 (FF)
     - not read
     - sign-off routing 5 of 5, DRC deck 0 on 72 windows, LVS pass (router's own report 1,206 items); 579,958 um
     - not read
     - 87,749 + 301
     - 5e91922 with eco/wrap.patch of 46544a1, flow ccf4e1a and the second round of the commit that records this run
   * - `Mended RTL, first build <29_mended_rtl_de3bc1e.rst>`_
     - GDS, closing rounds; base sign-off SIGNOFF FAIL (27 passed, ``electrical`` failed on 20 slew pins)
     - -26.1 placed; -14.2 routed; +10.6 (base), +12.1 at 941.2 ps (ECO) after the rounds
     - -99.2 routed (base)
     - +6.4 (SS)
     - none at global route
     - 0 (575,710 um)
     - 12,417
     - 85,879 synthesized
     - de3bc1e, flow cb54368
   * - `Mended RTL, rebuilt from global route <29_mended_rtl_de3bc1e.rst>`_
     - GDS, closing rounds; SIGNOFF PASS for the base (28 passed) and the 1.0625 GHz revision (29 passed); revision 1.1's patch routed, its rounds stall at -29.8 ps
     - -9.4 routed; +12.7 (base), +11.0 at 941.2 ps (ECO) after the rounds (sign-off the same); revision 1.1 -174.1 routed, -29.8 after two rounds
     - -41.3 routed (base), -434.4 at 941.2 ps
     - +6.8 (SS)
     - none at global route
     - 0 (575,845 um)
     - 12,466
     - 85,879 synthesized
     - de3bc1e, flow a72bf30
   * - `Mended RTL with the raw head's lookahead at landing <30_signoff_b4b392b.rst>`_
     - GDS, closing rounds, ``make signoff`` of b4b392b on that build; SIGNOFF PASS for the base (28 passed) and the 1.0625 GHz revision (29 passed), SIGNOFF FAIL for revision 1.1 (gatesim, equiv, rtl, frozen)
     - +28.9 after the tree; -10.7 at global route; -7.3 routed; +10.4 (base), +10.0 at 941.2 ps (ECO) after the rounds; revision 1.1 -109.0 routed, +10.4 after two rounds
     - -40.2 routed (base), -622.6 at 941.2 ps
     - +4.3 (FF)
     - none at global route
     - 0 (542,883 um)
     - 12,315
     - 85,899 synthesized
     - 035d789, flow b4b392b; revision 1.1's rounds 2f332b1
   * - `make signoff of b3fdc1b from an empty build <31_signoff_b3fdc1b.rst>`_
     - GDS, closing rounds, revision 1.1 patched with two closing rounds; SIGNOFF PASS for the base (28 passed) and the 1.0625 GHz revision (29 passed), byte for byte run 30's layouts; revision 1.1 not judged (lane stopped), -6.9 ps and 893 touched (1.01%); trial of b0f6701 +10.4 ps, 879 touched
     - as run 30; revision 1.1 -101.9 routed, -6.9 after two rounds (trial: -101.3 routed, +10.4)
     - as run 30; revision 1.1 -24.4 after two rounds
     - +4.3 (FF)
     - none at global route
     - 0 (542,883 um)
     - 12,315
     - 85,899 synthesized
     - b3fdc1b (RTL 035d789); trial b0f6701
   * - `make signoff of 41f671f from an empty build <32_signoff_41f671f.rst>`_
     - GDS and the closing rounds (base +11.4 ps, 1.0625 GHz +10.1 ps), with the clock tree mends; clk_core skew 37.3 ps at SS routed, means 31.5 ps apart at SS (limit 30); base SIGNOFF PASS by hand (29 passed); revision 1.1's patch route killed for memory beside CI, no lane finished
     - +28.9 after the tree; -10.3 at global route; -13.5 routed; +11.4 after the round (176 swaps)
     - -86.3 at global route; -91.9 routed
     - +6.8 (FF, routed)
     - none at global route
     - 0 (545,773 um)
     - not read
     - not read
     - 41f671f (RTL 035d789)

WNS and TNS after the tree have propagated clocks and placement parasitics, and the
sign-off figures come from extracted parasitics at SS. The routed pictures ``routed_trial.png``,
``routed_12.png``, ``routed_17.png``, ``routed_29.png`` and ``routed_30.png`` show M4 to M7 of the GDS of runs 08, 12, 17, 29 and 30. The placement pictures ``place.png`` and ``place_13.png`` show the runs of a3e64f0 and 40e0e3b: SRAMs in blue, scan flops in
red, clock gates in magenta, buffers and inverters in green, other logic in yellow and taps
in grey.
