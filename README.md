# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, two flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Routed block of run 12 (2ed8091, RTL b4ffed9), M4 to M7](runs/routed_12.png)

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
Run 12 is `make signoff` on a clean clone of 2ed8091 (RTL b4ffed9, outline
370.44 x 70.2 um) on a machine with no earlier build: it reached GDS at
13:36 with detailed routing clean, and the figures below come from its
sign-off run unless named otherwise. The changes after it (98423ca, a clock
buffer for each SRAM; 6d671b9, scan port net names) are not in its build;
the second was applied to its routed database by `make eco`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs | all pass | all pass | `make function`, 2c34826 |
| Throughput in / out | at least 0.99 flit per cycle each | 1.000 / 0.998 (263 Gb/s at 1.03125 GHz) | `workload` run, 2c34826 |
| Head latency into an empty VC | at most 6 cycles | 5 (grant needed), 4 (output VC owned), on every input VC | `latency` run, e082b70 |
| Coverage, lines and branches | at least 90% | 100%, 99.6% | `make function`, e082b70 |
| Mutants, all and control | at least 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (three argued unreachable) | `make function`, e082b70 |
| Protocol models | no error | pass; 10 planted faults caught | `make model`, [doc/models.rst](doc/models.rst) |
| Cells | about 48,000 as placed (bar 96,000) | 57,305 synthesized; 74,797 routed (12 SRAMs, 4,490 taps, 6,110 hold cells, 16,832 repair and hold buffers in all) | [run 12](runs/12_release_2ed8091.rst), 2ed8091 |
| Utilization at start | 46% | 43.5% (floorplan's effective utilization); the floorplan check passes in CI | run 12 |
| Setup WNS after placement, slow corner | at least -48 ps at 969.7 ps | **-196.9 ps** (TNS -854,232 ps) | [run 10](runs/10_release_5dff620.rst); run 12 has the same placement |
| Setup WNS after the clock tree, slow corner | met | **-278.5 ps** (TNS -1,275,166 ps); -263.5 ps with global-route parasitics | run 12 |
| Setup WNS routed, sign-off | met at every corner | **-311.9 ps** at SS (7,176 of 18,770 endpoints); +52.0 ps at TT, +176.8 ps at FF | run 12, sign-off command |
| Worst hold routed, sign-off | met at every corner | +11.0 ps (SS), +3.8 ps (TT), **-5.3 ps** (FF, two scan hops, -1.2 ps the other) | run 12, sign-off command |
| Hold cells | within the plan's 9,500 for tree, hold and scan buffers | 6,110 HB cells (5,937 after the tree, 173 at global route) | run 12 |
| Mean arrivals of the two clocks | within 30 ps | 4.6 ps (SS), 6.6 ps (FF) on the routed block with the flow's SPEF | run 12, `make check-clock` |
| Clock skew of `clk_core` | about 30 ps (goal) | **100.3 ps** (SS), 70.3 ps (FF) on the routed block; insertion 369 to 470 ps at SS; the counter gates' registers come late | run 12, `make check-clock` |
| Clock-pin slew at TT | at most 60 ps | **83.2 ps**, 39 pins over after extraction, 36 of them on the leaves that carry SRAM clock pins; with a buffer per SRAM (flow from 98423ca) none over 60 ps with global-route parasitics (worst 54.2 ps), not yet routed | run 12, sign-off command and scratch sessions |
| SLVT share | at most 32% (28% planned in the base) | 14.3% (9,973 of 69,525 cells) | run 12, `make check-vt` |
| Outputs known after reset, gate level | all | all 20 in 179 core cycles, 19 registers at reset values; scan shift through 16 chains and 8,877 flops passes | run 12 after `make eco`, `make gate-sim`, `make scan-sim` |
| DRC, routing, LVS, IR, power | clean; IR within 3% | routing 0 violations, opens and shorts; drc and lvs pass; IR 2.15% (VDD), 2.05% (VSS); 114.9 mW at TT on the workload; slew at SS **30 pins over 320 ps** (worst 334.8 ps) | run 12, sign-off command (IR, power after the ECO below) |
| Routing, GDS and sign-off | SIGNOFF PASS | **SIGNOFF FAIL.** Run 12's netlist declared 32 scan port buffer names twice, which stopped seven netlist checks; the scripted ECO `make eco` (6d671b9) renamed them, and all seven then passed. Open after it: setup at SS, hold at FF, clock slew at TT, slew at SS, record | [run 12](runs/12_release_2ed8091.rst) |
| ECO revision at 1.0625 GHz, at most 4% of instances | met | not started | |

Closed: the specification, the plan and its review, both protocol models, the
RTL with the pick selected last and the clock-gate enables freed from it, the
testbench with its coverage and mutants, the constraints, the flow to GDS with
its own tree balancing and hold repair, the own checks of the layout, and CI.
Run 12, `make signoff` from a clean clone of 2ed8091, built the block to GDS
in four hours with no global-route overflow and no detailed-route violation,
and ran the sign-off command on it.

Open: setup timing, 197 ps short of the goal at placement and 312 ps at
sign-off (SS). Three attempts have missed it: floorplan and fences (runs 03
to 07), an allocator restructure that was not merged (run 04), and selecting
by the pick last everywhere (run 09). What limits it is the one-cycle loop
itself: the pick arrives at about 550 ps and its fan-out to 2,048 output
multiplexer inputs, the staging loads and the credit counters costs another
380 ps, and the `clk_core` skew comes on top after the tree. Hold misses by
5.3 ps at FF on two scan hops after extraction; the next step for it is a
scripted hold ECO on the routed database. Clock slew at TT is addressed for
the SRAM leaves in the flow (98423ca) and not yet routed; two gated staging
leaves remain. Slew at SS misses by 15 ps on 30 pins. The RTL proposed for
freeze is b4ffed9: no run has called for an RTL change since, and setup is
a known miss of the architecture's loop, listed above.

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
| `make eco` | The scripted ECO on a routed database (`ECO_FROM`, default `base`): renames nets that share an instance's name, writes the variant `eco`, judged with `signoff run ... -D variant=eco` |
| `make signoff` | The whole build to GDS, the sign-off command and the own checks; exits non-zero unless all pass (outside CI, hours) |
| `make views`, `make views-check` | The hand-off views of a routed variant (`VIEWS_VARIANT`): timing models at SS, FF and TT, abstract LEF, pin order, netlist, SPEF, GDS and SDC, and the check that reads them back; the check has a `-fault` twin |
| `make check-vt`, `make check-clock`, `make gate-sim` | Own checks of the layout: SLVT share, clock tree balance, gate-level reset; each has a `-fault` twin |
| `make power-sources` | The IR check's feed points from the floorplan's M7 supply pins |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make bench-route-cfg`, `make stream-depth` | Testbench variants beside the sign-off bench: every run with the routing write check bound into the design, and the stream run at `STAGE_DEPTH` 2 (`STAGE_DEPTH=N` for another) |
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
