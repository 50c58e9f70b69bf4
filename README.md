# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, two flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Placement](runs/place.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), and the review of the plan
is [doc/design_review.rst](doc/design_review.rst).

## Status

The figures below come from the runs named in the last column. Timing at
placement has ideal clocks and placement parasitics, and every figure that
involves the SRAMs rests on their typical-only model, so it is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Testbench, twelve runs | all pass | all pass | `make bench`, a3e64f0 |
| Throughput in / out | at least 0.99 flit per cycle each | 1.000 / 0.998 (263 Gb/s at 1.03125 GHz) | `workload` run, a3e64f0 |
| Head latency into an empty VC | at most 6 cycles | 5 (grant needed), 4 (output VC owned) | `latency` run, a3e64f0 |
| Coverage, lines and branches | at least 90% | 100%, 100% | `make function`, a3e64f0 |
| Mutants, all and control | at least 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `make function`, a3e64f0 |
| Protocol models | no error | pass; 10 planted faults caught | `make model`, [doc/models.rst](doc/models.rst) |
| Cells as placed | about 48,000 (bar 96,000) | 55,277 and taps | [run 07](runs/07_rtl_a3e64f0.rst), a3e64f0 |
| Utilization at start | 46% | 46.8% | run 07, a3e64f0 |
| Setup WNS after placement, slow corner | at least -48 ps at 969.7 ps | **-258.7 ps** (TNS -1,167,194 ps) | run 07, a3e64f0 |
| Worst hold after placement, ideal clocks | 0 | -8.4 ps (scan inputs and SRAM write data, before hold repair) | run 07, a3e64f0 |
| SLVT share | at most 32% (28% planned in the base) | 12.5% | run 07, a3e64f0 |
| Setup and hold signed off at 1.03125 GHz, SS and FF | met | not reached: no clock tree or routing yet | |
| Static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas | clean | not run | |
| ECO revision at 1.0625 GHz, at most 4% of instances | met | not started | |

Closed: the specification, the plan and its review, both protocol models,
the RTL, the testbench with its coverage and mutants, the constraints, the
flow through detailed placement on the designed floorplan with scan chains
stitched and flushed in simulation, and CI. Open: setup timing at placement, 211 ps short of the goal,
because the allocator's one-cycle loop, the staging pops, the output
multiplexer select and the refill address are each about 30 cells deep (runs
06 and 07); a restructure of the loop that was tried cut the failing endpoints but
not the worst slack (run 04). Clock tree, routing, sign-off, the hand-off
views and the ECO revision come after it.

Nothing is signed off yet: no `signoff` run has reached SIGNOFF PASS. The
open items stand in [signoff/pending](signoff/pending).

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
| `make synth`, `make floorplan`, `make place` | The flow stages, each saved as a database under `build/flow/` |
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
