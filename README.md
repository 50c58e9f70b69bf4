# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, three flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Routed block of the frozen RTL, run 17 (5e91922)](runs/routed_17.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), the review of the plan
is [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is [doc/integration.rst](doc/integration.rst).

## Status

**RTL freeze is declared at 5e91922.** Its placement met the freeze goal of
-48 ps at 969.7 ps with -0.0 ps (run 15). Run 17 routed it (outline
399.76 x 81.54 um, from f7f5958) with no routing violation, and a round of
threshold-voltage swaps on the routed database (`make close`, 226 cells)
closed the last 41 setup misses of the pick loop, so the base revision is the
variant `closed`. The ECO revision starts from it and swaps cells towards
1.0625 GHz (`make eco`). Every figure that involves the SRAMs rests on their
typical-only model, so it is an estimate.

The base revision (variant `closed`) and the ECO revision (variant `eco`)
are judged by `signoff run signoff/torus_ingress.toml` and
`signoff run signoff/torus_ingress_eco.toml` (run 17 and run 18). The base's
sign-off run of 06:14 ended SIGNOFF FAIL with 27 checks passed and gate
simulation failed; the failure was the testbench's, which checked the release
outputs one edge before the interface specification requires them low and so
read a random start's value (run 17's record). With the testbench fixed
(11896c8), both configurations' sign-off runs were started again at 07:28 on
2026-12-22; the machine was shut down while they ran, so their verdicts were
never read and stay unknown. The ECO's earlier run had failed power because its
workload ran at the base period; its configuration now runs it at 941.176 ps
(b7d1da0). The figures below come from those earlier runs, which judged the
same databases.

The next machine began with an empty build. `make final` of 6e349e3 was
started again from nothing and reproduced run 17 exactly up to global route
(setup -12.97 ps, TNS -140.79 ps, hold +15.01 ps, as in run 17's record), in
35 minutes to global route on this machine against about 70 before. It repeated
run 17 through detailed routing (574,108 um) and the closing round (226 swaps,
+11.8 ps), and the ECO rounds (663 and 40 swaps, +10.0 ps at 941.2 ps); see
[run 19](runs/19_rebuild_5e91922.rst). The base's new sign-off run had passed
every check that it had finished, gate simulation included, when the session
ended, before its verdict line; the ECO's was not started. `make signoff` now runs the base's sign-off
command, the ECO and the own checks as three lanes side by side after the
closing round (scripts/signoff.sh), so that the whole release run fits one
session; its lane ordering was tried with stub commands only, not yet on the
block.

| Target | Requirement or limit | Base, 1.03125 GHz (`closed`) | ECO, 1.0625 GHz (`eco`) | Run, commit |
|---|---|---|---|---|
| RTL freeze | declared | 5e91922 | same RTL | README, 5e91922 |
| Testbench, twelve entries (16 items) | all pass | all pass; latency 6 (grant needed) and 5 (output VC owned) on every input VC; stream 1.000 and workload 1.000 / 0.994 flit per cycle (262 Gb/s at 1.03125 GHz) | same RTL | sign-off bench of run 17, testbench of b89ec49 |
| Coverage, lines and branches | at least 90% | pass | same RTL | run 17 |
| Mutants, all and control | at least 85% of each | 27 of 30 and 17 of 20 at the committed seed; 26 of 30 and 17 of 20 at seed 2 | same RTL | testbench of b89ec49 (helper runs with `--only ...,mutants`) |
| Protocol models | no error | pass at depths 3 and 2; 15 planted faults caught | same RTL | `make model`, f1a1719 |
| Cells | about 48,000 as placed (limit 96,000) | 84,408 synthesized (72% over the estimate, the cost of the restructure); 87,749 routed instances without fill and taps | same | run 14, run 17 |
| Outline | strip about five times as long as tall, 46% at start | 399.76 x 81.54 um, aspect 5.01 | same | f7f5958 |
| Routing | no violation, no overflow | 0 violations after 7 detailed-route iterations; no global-route overflow (22.8% of the resources) | unchanged wires | [run 17](runs/17_route_5e91922.rst) |
| Setup at SS, function mode | met at the period | met: 36 of 36 slack items pass (round's own timing +11.8 ps at 969.7 ps, from -31.4 ps on 41 endpoints before `make close`) | met: 36 of 36 slack items pass (+10.0 ps at 941.2 ps by the round's timing, from -16.8 ps on 111 endpoints) | [run 17](runs/17_route_5e91922.rst), [run 18](runs/18_eco_5e91922.rst), 2e36178 |
| Hold at SS, TT and FF, both modes | met | met (worst +6.9 ps at FF in the flow constraints) | met | runs 17 and 18 |
| Slew, capacitance (electrical) | within Liberty and the SDC | pass (run 12: 30 pins over 320 ps) | pass | runs 17 and 18 |
| Cells touched by the ECO | at most 4% | | 703 of 87,749 (0.80%), Vt swaps only | `make eco-touched`, run 18 |
| SLVT share | at most 28% base, 32% ECO | 8.8% | 9.6% | `make check-vt`, `make eco-vt` |
| Macros in the ECO | place and orientation kept | | 12 of 12 kept | `make eco-macros` |
| Clock skew of `clk_core` | about 30 ps (goal) | **51.0 ps** at SS, 37.2 ps at FF (run 12: 100.3 ps); the two clocks' means 15.1 ps apart (limit 30) | same tree | `make check-clock`, run 17 |
| LVS, equivalence, structure, crossings | pass | pass | pass | runs 17 and 18 |
| Clock-pin slew at TT, port registers by the mean arrival | at most 60 ps; within 5% of the period or 30 ps | pass, 16 of 16 clock items (run 12: 83.2 ps) | same tree | run 17 sign-off |
| Static IR drop | at most 3% | VDD 1.73% (12.1 mV), VSS 1.40% (9.8 mV) | | run 17 sign-off |
| Power at TT on the workload | reported | 119.3 mW | | run 17 sign-off |
| DRC, RTL equivalence, mutants in the sign-off run | pass | pass | | run 17 sign-off |
| Constraints (sdc, constrained, exceptions) | pass | pass | | run 17 sign-off |
| Scan shift, gate-level reset, four-state reset, floorplan, clock gate enables | own checks pass | pass (16 chains, 13,173 flops) | | run 17's own checks |
| Hand-off views, read back | LEF, Liberty per corner, pin order, SPEF, SDC, GDS agree | pass | pass | `make views`, `make views-check`, runs 17 and 18 |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL** (27 passed, gatesim failed on a testbench fault, since fixed); run again from 07:28, verdict not yet known | run again from 07:28, verdict not yet known | runs 17 and 18 |

Open items, each in [signoff/pending](signoff/pending) or listed here:

* `clk_core` skew is 51.0 ps at SS against the goal of about 30 ps. The
  branches that set the earliest and latest arrivals were not read yet.
* The sign-off verdicts of runs 17 and 18 after the testbench fix, and the
  `signoff run --release` of both configurations, are not yet recorded: the
  runs of 07:28 were lost with their machine, and `make signoff` of one commit
  has not yet been run through.
  `runs/signoff.csv` holds the figures of run 17's run of 06:14.
* The aim of zero slack at 941.2 ps after placement was missed by 28.5 ps on
  34 endpoints (review row R48); the ECO closed that period on the routed
  block instead, with 0.80% of the instances.
* Two mutant survivors at seed 2 (`f_reach_idle[3]` and the `ready`
  compare of input VC 7) are neither caught nor argued as unobservable; the
  two others are argued from the specification in doc/verification.rst.
* Release 1.0 (doc/release.rst) waits for both verdicts.

CI places the wirelength-driven variant (`ci`), not the flow's own
timing-driven placement: the timing-driven global placement of this netlist
takes 10 minutes on 8 threads (run 14), and with synthesis, the floorplan, the
bench and the mutants CI would pass its 20-minute aim. A crash in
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
| `make close` | The base revision's closing round on the routed block: extracts it with the sign-off command, swaps the cells of the setup paths to SLVT and slows hold paths at 969.7 ps (`eco/vt_round.tcl`), and writes the variant `closed` with its GDS, which `signoff/torus_ingress.toml` judges |
| `make eco` | The ECO revision at 1.0625 GHz from `closed`, in two rounds of the same script at 941.2 ps (the second also swaps launching registers), writing the variant `eco`, which `signoff/torus_ingress_eco.toml` judges |
| `make signoff` | Both revisions from a clean checkout: the build to GDS and `make close`, then three lanes side by side (the sign-off command on `closed` with its views; `make eco`, the sign-off command on `eco`, the ECO checks and its views; the own checks on `closed`), each command with `--record` on 6 threads; exits non-zero unless all pass (outside CI; the build to global route took 35 minutes on 12 threads on the machine of 2026-12-22, and detailed routing was about 3 hours on the earlier one) |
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
