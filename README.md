# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, three flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Placement of the frozen RTL, run 15 (5e91922)](runs/place_15.png)

The last routed block, of the old pipeline, is [run 12](runs/routed_12.png).

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), and the review of the plan
is [doc/design_review.rst](doc/design_review.rst).

## Status

The pipeline was restructured in this revision. The pick's one-cycle loop
now reads only registered flags in the control column, and everything that
leaves the column for a slice comes from a register of that slice. **RTL
freeze is declared at 5e91922**: its placement meets the freeze goal of
-48 ps at 969.7 ps with -0.0 ps (run 15). The last routed block and the last
sign-off run (run 12) are of the old pipeline (RTL b4ffed9) in its old
outline; their figures are kept below, marked "old pipeline", until a routed
run of the frozen RTL replaces them. Timing at placement has ideal clocks and
placement parasitics, timing after the tree has propagated clocks and
placement parasitics, and every figure that involves the SRAMs rests on their
typical-only model, so it is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs (16 items) | all pass | all pass; latency 6 (grant needed) and 5 (output VC owned) on every input VC; stream 1.000 and workload 1.000 / 0.994 flit per cycle (262 Gb/s at 1.03125 GHz) | `make bench`, 5e91922 |
| Routing write check, depth-2 stream | no decode after a routing write; rate reported | 112 cycles after a write, none decoded; 0.667 flit per cycle at depth 2 | `make bench-route-cfg`, `make stream-depth`, b04fb10 |
| Coverage, lines and branches | at least 90% | 100% of lines (733), 99.6% of branches (276 of 277) | `make function`, the testbench of a8d0d97 on the frozen RTL |
| Mutants, all and control | at least 85% of each | 27 of 30 (90%) and 17 of 20 (85%) at the committed seed; **25 of 30** and 17 of 20 at seed 2, one short of the bar (listed miss; eight survivors sit on the output VCs (6,v) and (7,v) with odd v, which no route can name) | `make function`, the testbench of a8d0d97 on the frozen RTL |
| Protocol models | no error | pass at depths 3 and 2; 15 planted faults caught | `make model`, f1a1719 |
| Cells | about 48,000 as placed (limit 96,000) | 84,408 synthesized at `STAGE_DEPTH` 3 (72% over the estimate, the cost of the restructure, see the plan's Size); 79,782 placed without taps | [run 14](runs/14_rtl_b04fb10.rst) |
| Outline | strip about five times as long as tall, 46% at start | 399.76 x 81.54 um, core 397.60 x 79.38 um, aspect 5.01, 46.0% | f7f5958, [run 13](runs/13_rtl_40e0e3b.rst) |
| Setup WNS after placement, slow corner | at least -48 ps at 969.7 ps before RTL freeze | -0.0 ps at 969.7 ps (1 endpoint; -28.5 ps and 34 endpoints at 941.2 ps) | [run 15](runs/15_rtl_5e91922.rst), 5e91922 (RTL freeze); runs 13 and 14 before it: -154.7 and -75.5 ps |
| Setup after the clock tree, slow corner | met | +30.0 ps with the 30 ps repair margin met (TNS 0), from -45.4 ps before the setup repair | [run 16](runs/16_cts_5e91922.rst), 5e91922 with the flow of a8d0d97 |
| Hold cells after the tree | within the plan's 9,500 for tree, hold and scan buffers | 4,748 HB cells after restitching the chains by clock arrival (8,958 without, run 13); hold +12.7 ps | [run 16](runs/16_cts_5e91922.rst), 5e91922 with the flow of a8d0d97 |
| Mean arrivals of the two clocks | within 30 ps | 16.9 ps (slow), 25.5 ps (fast) | [run 16](runs/16_cts_5e91922.rst), 5e91922 with the flow of a8d0d97 |
| Setup WNS routed, sign-off | met at every corner | old pipeline: **-311.9 ps** at SS | run 12, 2ed8091 (RTL b4ffed9) |
| Worst hold routed, sign-off | met at every corner | old pipeline: **-5.3 ps** at FF on two scan hops | run 12 |
| Clock skew of `clk_core` | about 30 ps (goal) | old pipeline: **100.3 ps** at SS, caused by the tree's buffers being pushed out of the east fence (now joined to it, 8f47603: 141 ps to 76 ps of spread at placement on run 12's placement) | run 12, [run 13](runs/13_rtl_40e0e3b.rst) |
| Clock-pin slew at TT | at most 60 ps | old pipeline: **83.2 ps**; a clock buffer per SRAM since 98423ca, not yet routed | run 12 |
| Slew at SS | at most 320 ps | old pipeline: **334.8 ps** on 30 pins; repair with a 15% margin since 9efd2f2, not yet routed | run 12 |
| DRC, routing, LVS, IR, power | clean; IR within 3% | old pipeline: routing clean, drc and lvs pass, IR 2.15% / 2.05%, 114.9 mW at TT | run 12 after `make eco` |
| Hand-off views | LEF, Liberty per corner, pin order, SPEF, SDC, GDS, read back | built and read back on run 12's routed block | `make views`, `make views-check`, 0ed2531 |
| Routing, GDS and sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (run 12, old pipeline); no routed run of the new RTL yet | run 12 |
| ECO revision at 1.0625 GHz, at most 4% of instances | met | configuration, touched-instance and macro checks ready (7f49606); no rounds yet | |

Closed in this revision: the restructured pipeline in the plan and the
interface specification, with a fresh review of 13 faults (R39 to R51) and one
more from the Murphi model (R52); the RTL at ``STAGE_DEPTH`` 3, its bench and
both protocol models; the outline from its netlist; the east fence keeping
its tree and repair buffers; the SRAM's early derate at FF (R37); the hand-off
views and their read-back check (R12, R38); the ECO configuration and its own
checks.

Open: no routed block of the frozen RTL yet, so every routed and sign-off
figure above is still run 12's, of the old pipeline, and stands in
`signoff/pending` (setup and hold, slew at SS, clock-pin slew at TT, skew,
record). The flow changes that address them (fence join, SRAM clock buffers,
restitch, setup repair, repair margins) are in and were judged up to the tree
(run 16). The aim of zero slack at 941.2 ps after placement is missed by
28.5 ps on 34 endpoints, the pick's wire to the slice copies (review row
R48). The scripted hold ECO on a routed database did not finish (it stopped
in detailed routing on DRT-1231 on run 12's database). Review row R52 has no
directed testbench run yet. The ECO revision has its configuration and own
checks but no rounds, and there is no release.

Nothing is signed off: no `signoff` run has reached SIGNOFF PASS. The open
items stand in [signoff/pending](signoff/pending).

CI places the wirelength-driven variant (`ci`), not the flow's own
timing-driven placement: the timing-driven global placement of this netlist
takes 10 minutes on 8 threads (run 14), and with synthesis (6 minutes), the
floorplan and the bench CI would pass its 20-minute aim. A crash in
timing-driven placement therefore shows only in `make place`.

## Using the repository

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), a four-state reset check in Icarus and its planted fault,
the flow through global placement with the flow's own checks, the floorplan
and scan check, and `signoff run --early` on the placed database. Other
targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | The flow stages to GDS, each saved as a database under `build/flow/` |
| `make eco` | The ECO revision at 1.0625 GHz from the routed base (`ECO_FROM`, default `base`): extracts the base with the sign-off command, swaps threshold voltages on the setup paths and slows the hold paths (`eco/vt_round.tcl`), writes the variant `eco` with its GDS, judged by `signoff/torus_ingress_eco.toml` |
| `make signoff` | The whole build to GDS, the sign-off command and the own checks; exits non-zero unless all pass (outside CI, hours) |
| `make views`, `make views-check` | The hand-off views of a routed variant (`VIEWS_VARIANT`): timing models at SS, FF and TT, abstract LEF, pin order, netlist, SPEF, GDS and SDC, and the check that reads them back; the check has a `-fault` twin |
| `make check-vt`, `make check-clock`, `make gate-sim`, `make check-gate-enables` | Own checks of the layout and netlist: SLVT share, clock tree balance, gate-level reset, no clock gate enable in the pick's fan-out; each has a `-fault` twin |
| `make power-sources` | The IR check's feed points from the floorplan's M7 supply pins |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make bench-route-cfg`, `make stream-depth` | Testbench variants beside the sign-off bench: every run with the routing write check bound into the design, and the stream run at `STAGE_DEPTH` 2 (`STAGE_DEPTH=N` for another) |
| `make model` | The Murphi models of the protocol and the pipeline (outside CI) |
| `make scan-sim` | A shift simulation through every scan chain (the placed database with its chain list, or a later one with the list restitched after the tree) |
| `make eco-touched`, `make eco-macros`, `make eco-vt` | Own checks of the ECO database against the base: touched instances within 4%, macro places, SLVT share; the first two have `-fault` twins |
| `make xcheck` | The four-state reset check in Icarus |
| `make picture` | The placement picture |

## Tools

The project needs these installed tools:

* `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a revision off.
* OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.
* The Debian package `rumur` and `gcc` for `make model`.

`build/` holds every generated file and is never committed.
