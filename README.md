# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, two flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Routed trial of a3e64f0, M4 to M7](runs/routed_trial.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), and the review of the plan
is [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from the runs named in the last column. Timing at
placement has ideal clocks and placement parasitics, timing after the clock
tree has propagated clocks and placement parasitics, and every figure that
involves the SRAMs rests on their typical-only model, so it is an estimate.
RTL 2c34826 and b4ffed9 are the same logic (b4ffed9 rewrites one decode so that
Icarus elaborates it, proved equivalent). Run 09 used the outline of
343.44 x 70.2 um; the outline at HEAD (c447a48 on) is 370.44 x 70.2 um and has
not been built past global placement yet.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs | all pass | all pass | `make function`, 2c34826 |
| Throughput in / out | at least 0.99 flit per cycle each | 1.000 / 0.998 (263 Gb/s at 1.03125 GHz) | `workload` run, 2c34826 |
| Head latency into an empty VC | at most 6 cycles | 5 (grant needed), 4 (output VC owned), on every input VC | `latency` run, e082b70 |
| Coverage, lines and branches | at least 90% | 100%, 99.6% | `make function`, e082b70 |
| Mutants, all and control | at least 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three argued unreachable) | `make function`, e082b70 |
| Protocol models | no error | pass; 10 planted faults caught | `make model`, [doc/models.rst](doc/models.rst) |
| Cells | about 48,000 as placed (bar 96,000) | 56,654 synthesized, 60,338 placed, 74,114 after the tree and 11,786 hold buffers | [run 09](runs/09_rtl_2c34826.rst), 2c34826 |
| Utilization at start | 46% | **49.6%** in the first outline; widened at c447a48, where the floorplan check passes in CI | run 09 |
| Setup WNS after placement, slow corner | at least -48 ps at 969.7 ps | **-211.9 ps** (TNS -776,113 ps) | run 09, 2c34826 |
| Setup WNS after the clock tree, slow corner | met | **-290.8 ps** (TNS -1,186,737 ps); -326.2 ps at global route | run 09, 2c34826 |
| Worst hold with hold repair | met | -19.7 ps after the tree, +1.0 ps at global route (12,941 hold buffers in all) | run 09, 2c34826 |
| Mean arrivals of the two clocks | within 30 ps | 20.9 ps (SS), 19.2 ps (FF) | run 09, `make check-clock` |
| Clock skew of `clk_core` | about 30 ps (goal) | **152.6 ps** (SS), 108.6 ps (FF) | run 09, `make check-clock` |
| SLVT share | at most 32% (28% planned in the base) | 13.2% after the tree | run 09, `make check-vt` |
| Outputs known after reset, gate level | all | all 20, 19 registers at reset values | run 09 tree database, `make gate-sim` |
| Routing, GDS and sign-off | SIGNOFF PASS | **not signed off.** Trial of a3e64f0 without repair: routing 0 violations, DRC, LVS, grid, macros, power, gate-level bench passed; IR 2.18% (VDD) and 1.50% (VSS) against 3%; setup -508.3 ps and hold -99.5 ps at SS failed, with slew, scan port buffers and unread AXI bits (the last three addressed at eae144e); the timing audit (sdc, clocks, constrained, exceptions) timed out at 60 minutes; power 110.3 mW | [run 08](runs/08_trial_route_a3e64f0.rst), a3e64f0 |
| ECO revision at 1.0625 GHz, at most 4% of instances | met | not started | |

Closed: the specification, the plan and its review, both protocol models, the
RTL with the pick selected last and the clock-gate enables freed from it, the
testbench with its coverage and mutants, the constraints, the flow to GDS with
its own tree balancing and hold repair, the own checks of the layout, and CI.
A first routed block (run 08, a3e64f0, no timing repair) went through a whole
sign-off run. Run 09 (2c34826) has reached global routing with no overflow and
hold met; its detailed routing was still running at this commit.

Open: setup timing, 212 ps short of the goal at placement and 291 ps after
the tree. Three attempts have missed it: floorplan and fences (runs 03 to 07),
an allocator restructure that was not merged (run 04), and selecting by the
pick last everywhere (run 09). What limits it is the one-cycle loop itself:
the pick arrives at about 550 ps and its fan-out to 2,048 output multiplexer
inputs, the staging loads and the credit counters costs another 380 ps, and
the `clk_core` skew of 150 ps comes on top after the tree. The skew and the
hold repair that it causes on the scan chains are the next work, then routing
of the current RTL with the widened outline, a `make signoff` run from a clean
checkout in both modes, the hand-off views (`make views`, written but not yet
run) and the ECO revision. The RTL proposed for freeze is b4ffed9 (the logic of
2c34826); it is not frozen while setup is this far from the goal.

Nothing is signed off: no `signoff` run has reached SIGNOFF PASS. The open
items stand in [signoff/pending](signoff/pending).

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
| `make signoff` | The whole build to GDS, the sign-off command and the own checks; exits non-zero unless all pass (outside CI, hours) |
| `make views` | The hand-off views: timing models at SS, FF and TT, abstract LEF, netlist, SPEF, GDS and SDC |
| `make check-vt`, `make check-clock`, `make gate-sim` | Own checks of the layout: SLVT share, clock tree balance, gate-level reset; each has a `-fault` twin |
| `make power-sources` | The IR check's feed points from the floorplan's M7 supply pins |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make model` | The Murphi models of the protocol and the pipeline (outside CI) |
| `make scan-sim` | A shift simulation through every scan chain of the placed database |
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
