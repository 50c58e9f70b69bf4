# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, three flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Routed base revision of the mended RTL, run 29 (de3bc1e, flow a72bf30)](runs/routed_29.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), the review of the plan
is [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is [doc/integration.rst](doc/integration.rst).

## Status

**The RTL frozen at 5e91922 is mended at de3bc1e.** Three faults were found
after release 1.1 and are mended in the RTL of every revision and in revision
1.1's patch (review rows F1 to F3 in doc/design_review.rst): an output VC
released and taken at once after a `ROWLIM` write, the dateline class of a
head that waits in its ring while `COORD` is written (and in revision 1.1 its
missing-link check), and a request raised in the first cycle with `ENABLE`
low. Each has a testbench run that fails on 5e91922 and passes on de3bc1e
(`rowlim_write`, `held_route`, `line_held_route`, `request_enable`). The ring
keeps the dateline bit decided in D for each slot, which takes the starting
utilization from 47.0% to 47.8% (limit 48%). Releases 1.0 and 1.1
(doc/release.rst) are layouts of 5e91922 and carry these three faults.

Beside the RTL, the SRAM's late derate at SS now scales its typical view by
the kit's SS-to-TT clock-to-Q ratio (1.48, review row F4), the IR check's
feed points are those of the delivered floorplan and `make signoff` holds
them to the database (F5), and the function constraints handed over carry
each revision's period (F6). The repair at global route keeps 35% clear of
the slew limit (a72bf30), since the first layout of the mended RTL broke it.

**The base and 1.0625 GHz revisions of the mended RTL are signed off; revision
1.1 is not closed (run 29).** Run 29 built the three revisions from de3bc1e in
the working tree, stage by stage, with the flow and scripts of a72bf30 (not one
`make signoff` of one commit). The first build's base failed only the sign-off
command's `electrical` check (20 pins at SS, up to 347.3 ps at FF against
320 ps, on two select nets of a ring read port); the rebuild from global route
with the new slew margin closed at +12.7 ps at 969.7 ps after 190 SLVT swaps
(`make close`), and the 1.0625 GHz revision at +11.0 ps at 941.2 ps after 570
swaps (`make eco`, 0.64%, limit 4%). `signoff run` gave **SIGNOFF PASS** for
`signoff/torus_ingress.toml` (28 passed) and `signoff/torus_ingress_eco.toml`
(29 passed). Revision 1.1's netlist patch (303 instances) routed after one
retry on a new DRT-1231 pin, but its two closing rounds stall at -29.8 ps on
3 endpoints at 941.2 ps (routed -174.1 ps); its paths were not read and the
sign-off command was not run on it. Every figure that involves the SRAMs rests
on their typical-only model, so it is an estimate.

**Not released.** The release of the mended RTL needs revision 1.1 closed and
one `make signoff` of its release commit with SIGNOFF PASS for the three
revisions (signoff/pending, `release_run`). Figures below are run 29's.

| Target | Requirement or limit | Base, 1.03125 GHz (`closed`) | ECO, 1.0625 GHz (`eco`) | Revision 1.1, 1.0625 GHz (`wrap`) | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed; N/A: frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (29 passed; N/A: antenna, rebuilt, levels, faults, record) | not run: setup not closed | run 29, de3bc1e, flow a72bf30 |
| RTL | frozen, faults mended with a failing-then-passing run | 5e91922 mended at de3bc1e | same RTL | de3bc1e with eco/wrap.patch | de3bc1e |
| Testbench (12 entries, 16 items) | all pass | all pass; latency 6 (grant needed) and 5 (output VC owned); workload 1.000 in, 0.9952 out flit per cycle (262.7 Gb/s at 1.03125 GHz) | same RTL; 270.7 Gb/s at 1.0625 GHz | all pass on RTL; `make bench-wrap-check` 0 mismatches, 8,053 landings of decoded heads | de3bc1e; run 29 |
| Coverage, lines and branches | at least 90% | 782 of 782 lines, 282 of 283 branches | same RTL | 800 of 800 lines, 288 of 289 branches | de3bc1e |
| Mutants, all and control | at least 85% and 70% | 27 of 30, 18 of 20; the five survivors argued as equivalent (doc/verification.rst) | same RTL | 27 of 30, 17 of 20 | de3bc1e, d6ed93a |
| Cells | about 48,000 as placed (limit 96,000) | 85,879 synthesized; 88,919 cells in the routed block as `make check-vt` counts them | same | 88,919 + 303 patch instances | run 29 |
| Starting utilization | 46% +- 2 | 47.8% (15,070 of 31,557 um2) | same | same | run 29, `make check-floorplan` |
| Outline | strip about five times as long as tall | 399.76 x 81.54 um, aspect 5.01 | same | same | f7f5958 |
| Setup at SS, function mode | met at the period | +12.7 ps at 969.7 ps (routed -9.4 ps, 190 swaps) | +11.0 ps at 941.2 ps (routed -15.8 ps, 570 swaps) | **-29.8 ps** at 941.2 ps on 3 endpoints after two rounds (routed -174.1 ps, 272 swaps) | run 29 |
| SRAM-launched paths at SS (6,144 endpoints) | met | worst +226.7 ps | worst +198.2 ps | not read | run 29, `make sram-paths` with the sign-off SPEF |
| Hold at SS, TT and FF | met | +6.8, +8.6, +7.5 ps | same | +7.0 ps SS, +6.4 ps FF (closing round) | run 29 |
| Slew, capacitance (electrical) | within Liberty and the SDC | 13 of 13 (first build: 20 pins over 320 ps at SS) | 13 of 13 | not run | run 29 |
| SLVT share | at most 32% | 8.0% | 8.6% | not read | `make check-vt`, `make eco-vt`, run 29 |
| Cells touched by the ECO | at most 4% (1% for revision 1.1) |  | 570 of 89,709 (0.64%), Vt swaps only; 12 macros kept | not read | `make eco-touched`, `make eco-macros`, run 29 |
| Port register skew, `clk_core` at SS | within 5% of the period | 22.1 ps | 22.1 ps | not run | run 29 |
| Static IR drop | at most 3% | VDD 1.73% (12.1 mV), VSS 1.23% | VDD 1.76% (12.4 mV), VSS 1.25% | not run | run 29, with the feed points of the delivered floorplan |
| Power at TT on the workload | reported | 120.6 mW (an estimate) | 123.4 mW | not run | run 29 |
| LVS, DRC (72 windows), equivalence, gate-level simulation, constraints | pass | pass | pass | not run | run 29 |
| Hand-off views | written and read back, period in the SDC | pass; function constraints at 969.697 ps | pass; function constraints at 941.176 ps | not written | run 29, `make views`, `make views-check`; the new fault case `period` of `make views-check-fault` was caught |
| Clock skew of `clk_core` | about 30 ps (goal) | not read on run 29; 51.0 ps on the layouts of 5e91922 | same tree | same tree | signoff/pending |

Open items, each in [signoff/pending](signoff/pending) or listed here:

* Revision 1.1 on the mended RTL misses setup by 29.8 ps on 3 endpoints after
  its two closing rounds; the paths were not read, and its equivalence and
  sign-off have not run. Then one `make signoff` of the release commit
  (`release_run` in signoff/pending).
* Revision 1.1's views are not written; those of the base and the 1.0625 GHz
  revision carry their periods (review row F6).
* The project's own scan shift, clock tree, gate-level reset and clock gate
  checks were not run on run 29's layouts. CI (`.ci/run` in a clean clone
  with an empty HOME) passed 7 of 7 steps in 7 min 32 s on cbc69e3, the
  function checks of both revisions' RTL and `make xcheck` among them.
* `clk_core` skew is 51.0 ps at SS on the layouts of 5e91922 against the goal
  of about 30 ps, after three attempts (signoff/pending, `clock_skew`).
* The SRAM's setup and hold checks are taken from its typical view unscaled;
  only its clock-to-output follows the corner ratio.
* Mutant survivors on the mended RTL are argued as equivalent by hand and by
  simulation with a checksum of every output; no formal proof finished.
  Seed 2's survivor `f_reach_idle[3]` (argued on 5e91922) was not run against
  the testbench of de3bc1e, and no run checks the take rule after a `ROWLIM`
  write.
* Testbench weaknesses found while writing the new runs: `request_enable`
  relies on the AXI slave's fixed latency to line a write up with a pick (it
  fails, not passes, if that changes), the request-rise check does not judge
  the cycle between a `CTRL` write's handshake and the edge before its
  response, and the revision 1.1 bound checker compares a decoded head's
  landing with the RTL's own D decision (the dateline is judged at the pins
  by the reference model).
* The detailed route of revision 1.1's patch can stop with DRT-1231 on an
  untouched pin; the Makefile names the two pins seen in runs 25 to 27, and
  their nets are routed again from the start in every patch route.
* The DRC deck runs on 72 of the die's 360 windows in each sign-off run.
* `make signoff` needs the machine to itself: detailed routing peaks near
  36 GB of the 48 GB, and in run 29 a patch route beside one sign-off run and
  two compilations was killed for memory. The first patch route attempt also
  stopped on a third DRT-1231 pin, now named in the Makefile.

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
| `make signoff` | The three revisions from a clean checkout: the build to GDS, `make close`, `make eco`, `make wrap-patch` and `make wrap` in series (detailed routing peaks near 35 GB), then the feed-point check and four lanes side by side (the sign-off command, the SRAM path report and views of `closed`, of `eco` half an hour later and of `wrap` an hour later, each with `--record` on 4 threads, with the ECO and revision 1.1 checks; the own checks on `closed` and `wrap`); `SIGNOFF_LANES_ONLY=1` runs the lanes alone on a finished build; exits non-zero unless every step passes and every verdict is SIGNOFF PASS (outside CI). Its time depends on the machine: the two-revision run took 2 h 30 min on 12 threads in run 20 (1 h 47 min to GDS) and 4 h 17 min on another machine (3 h 3 min to GDS); with revision 1.1 it took 5 h 16 min on 12 threads in run 28 (2 h 7 min to GDS, 61 min for the patch and its route, 1 h 45 min of lanes) |
| `make bench-wrap`, `make function-wrap`, `make bench-wrap-check` | Revision 1.1's function checks: eco/wrap.patch applied to a copy of the RTL and testbench (`build/wrap/src`), the bench and the function checks on it through `signoff/torus_ingress_wrap.toml`, and the bound checker of the landing and refill rules; the checker has three `-fault` twins |
| `make wrap-patch`, `make wrap`, `make wrap-round2` | Revision 1.1 on the routed 1.0625 GHz revision: the patch's logic mapped and its targets found by function (`wrap-logic`, `wrap-find`), the cells added beside their loads and their nets routed (`eco/wrap_eco.tcl`, variant `wrap_patch`), then the closing rounds with their own extraction (variants `wrap_round1` and `wrap`) |
| `make wrap-judge` | A placed patch timed before routing, with the revision's sign-off parasitics on the nets that it leaves alone |
| `make wrap-touched`, `make wrap-clock`, `make wrap-macros`, `make wrap-vt`, `make wrap-views-compare` | Own checks of revision 1.1 against the 1.0625 GHz revision: instances touched within 1%, no clock tree cell changed, macro places, SLVT share, and the abstract and pin order equal; the first two and the views comparison have `-fault` twins, and the macro and SLVT checks are the scripts of `eco-macros` and `check-vt`, whose twins are `eco-macros-fault` and `check-vt-fault` |
| `make drc-seed`, `make drc-windows` | The sign-off command's DRC alone on another window draw (`DRC_SEED=N`, `DRC_CONFIG`, own `--out`), and the tally of windows that the draws cover (`scripts/drc_windows.py`); the tally has a `-fault` twin |
| `make views`, `make views-check` | The hand-off views of a routed variant (`VIEWS_VARIANT`): timing models at SS, FF and TT, abstract LEF, pin order, netlist, SPEF, GDS and SDC, and the check that reads them back; the check has a `-fault` twin |
| `make check-vt`, `make check-clock`, `make gate-sim`, `make check-gate-enables` | Own checks of the layout and netlist: SLVT share, clock tree balance, gate-level reset, no clock gate enable in the pick's fan-out; each has a `-fault` twin |
| `make power-sources`, `make power-sources-check` | The IR check's feed points from the floorplan's M7 supply pins, and the check that the committed file matches the routed database's (run by `make signoff`); the check has a `-fault` twin on the points of an earlier outline |
| `make sram-paths` | The SRAM-launched endpoints at SS with the slow corner alone (`SRAM_PATHS_DB`, `SRAM_PATHS_SPEF`, `SRAM_PATHS_PERIOD`), run by `make signoff` after each revision's sign-off command |
| `make wrap-patch-write` | Writes eco/wrap.patch back from an edited copy in `build/wrap/src` |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make bench-route-cfg`, `make stream-depth` | Testbench variants beside the sign-off bench: every run with the routing write check bound into the design, and the stream run at `STAGE_DEPTH` 2 (`STAGE_DEPTH=N` for another) |
| `make model` | The Murphi models of the protocol and the pipeline (outside CI) |
| `make scan-sim` | A shift simulation through every scan chain (the placed database with its chain list, or a later one with the list restitched after the tree) |
| `make eco-touched`, `make eco-macros`, `make eco-vt` | Own checks of the ECO database against the base: touched instances within 4%, macro places, SLVT share; the first two have `-fault` twins |
| `make xcheck` | The four-state reset check in Icarus |
| `make picture` | The placement picture |
| `make skew-trial` | The clock skew trial of run 21: `flow/cts_balance.tcl` on the tree stage's snapshot, with the `clk_core` arrivals by leaf net before and after (`scripts/report_clock_groups.tcl`); not part of the flow |

## Tools

The project needs these installed tools:

* `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a revision off.
* OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.
* The Debian package `rumur` and `gcc` for `make model`.

`build/` holds every generated file and is never committed.
