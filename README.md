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
Icarus elaborates it, proved equivalent); the RTL has not changed since.
Run 10 is `make signoff` on a clean clone of 5dff620 (RTL b4ffed9, outline
370.44 x 70.2 um). The flow changes after 5dff620 (HB delay cells in the hold
repair, 0828512; views without the driving cell) are not in run 10.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs | all pass | all pass | `make function`, 2c34826 |
| Throughput in / out | at least 0.99 flit per cycle each | 1.000 / 0.998 (263 Gb/s at 1.03125 GHz) | `workload` run, 2c34826 |
| Head latency into an empty VC | at most 6 cycles | 5 (grant needed), 4 (output VC owned), on every input VC | `latency` run, e082b70 |
| Coverage, lines and branches | at least 90% | 100%, 99.6% | `make function`, e082b70 |
| Mutants, all and control | at least 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three argued unreachable) | `make function`, e082b70 |
| Protocol models | no error | pass; 10 planted faults caught | `make model`, [doc/models.rst](doc/models.rst) |
| Cells | about 48,000 as placed (bar 96,000) | 57,305 synthesized, 69,459 after the tree and 11,722 hold buffers, 75,456 at global route | [run 10](runs/10_release_5dff620.rst), 5dff620 |
| Utilization at start | 46% | 43.5% (floorplan's effective utilization); the floorplan check passes in CI | run 10 |
| Setup WNS after placement, slow corner | at least -48 ps at 969.7 ps | **-196.9 ps** (TNS -854,232 ps) | run 10, 5dff620 |
| Setup WNS after the clock tree, slow corner | met | **-278.5 ps** (TNS -1,272,550 ps); -385.3 ps with global-route parasitics | run 10, 5dff620 |
| Worst hold with hold repair | met | +12.9 ps after the tree; **-42.0 ps** at global route (repair stopped short) | run 10, 5dff620 |
| Hold cells | within the plan's 9,500 for tree, hold and scan buffers | **12,080** in run 10; the same tree database needed 5,937 with the HB delay cells (flow from 0828512, not built whole yet) | runs 10 and [11](runs/11_hold_repair_5dff620.rst) |
| Mean arrivals of the two clocks | within 30 ps | 14.4 ps (SS), 17.1 ps (FF) | run 10 tree report |
| Clock skew of `clk_core` | about 30 ps (goal) | **152.6 ps** (SS), 108.6 ps (FF) in run 09; the counter gates' registers come 50 to 100 ps late | run 09, `make check-clock`; runs 10, 11 |
| SLVT share | at most 32% (28% planned in the base) | 13.2% after the tree | run 09, `make check-vt` |
| Outputs known after reset, gate level | all | all 20, 19 registers at reset values | run 09 tree database, `make gate-sim` |
| Routing, GDS and sign-off | SIGNOFF PASS | **not signed off.** Run 10 stopped in detailed routing at a session end; the trial of a3e64f0 (run 08) is the only routed block and failed setup, hold, slew and the clock audit | runs [08](runs/08_trial_route_a3e64f0.rst), [10](runs/10_release_5dff620.rst) |
| ECO revision at 1.0625 GHz, at most 4% of instances | met | not started | |

Closed: the specification, the plan and its review, both protocol models, the
RTL with the pick selected last and the clock-gate enables freed from it, the
testbench with its coverage and mutants, the constraints, the flow to GDS with
its own tree balancing and hold repair, the own checks of the layout, and CI.
A first routed block (run 08, a3e64f0, no timing repair) went through a whole
sign-off run. Run 10, `make signoff` from a clean clone of 5dff620, reached
global routing with no overflow and was stopped in detailed routing by the
end of its session; a clean build of the current flow is the next run.

Open: setup timing, 197 ps short of the goal at placement and 279 ps after
the tree. Three attempts have missed it: floorplan and fences (runs 03 to 07),
an allocator restructure that was not merged (run 04), and selecting by the
pick last everywhere (run 09). What limits it is the one-cycle loop itself:
the pick arrives at about 550 ps and its fan-out to 2,048 output multiplexer
inputs, the staging loads and the credit counters costs another 380 ps, and
the `clk_core` skew comes on top after the tree. Global routing then adds
about 107 ps with its layer assignment (run 10); the router's
resistance-aware mode took that back on the same database (-264.5 ps
with global-route parasitics, run 11) and is in the flow from 2ed8091. The clock gates of the counters stay late
after the tree, and two tries to feed them from higher up did not help
(run 11). The RTL proposed for freeze is b4ffed9; it is not frozen while setup
is this far from the goal.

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
