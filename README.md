# torus_ingress

`torus_ingress` is the dateline virtual-channel ingress port of an eight-port
3D-torus switch, in ASAP7. Every cycle it takes one 256-bit flit from the link
layer on its south edge, buffers it in one of eight virtual channels (eight
48-flit rings in twelve 128x64 SRAMs, three flits per VC staged in flops),
routes it in dimension order with dateline classes, allocates an output VC and
its downstream credit, and sends it to the crossbar on its north edge. The
base revision is built for 1.03125 GHz and the ECO revision for 1.0625 GHz.

![Routed base revision of the mended RTL, run 30 (035d789, flow b4b392b); run 31's picture of b3fdc1b is byte for byte the same](runs/routed_30.png)

The plan is [doc/plan.rst](doc/plan.rst), the behaviour at the ports and
registers is [doc/interface.rst](doc/interface.rst), the review of the plan
is [doc/design_review.rst](doc/design_review.rst), and what chip integration
needs is [doc/integration.rst](doc/integration.rst).

## Status

**The RTL frozen at 5e91922 is mended at de3bc1e and 035d789.** Four faults
were found after release 1.1 and are mended in the RTL of every revision and
in revision 1.1's patch (review rows F1 to F3 and F7 in
doc/design_review.rst): an output VC released and taken at once after a
`ROWLIM` write, the dateline class of a head that waits in its ring while
`COORD` is written (and in revision 1.1 its missing-link check), a request
raised in the first cycle with `ENABLE` low, and the next lookahead of a head
buffered while `ENABLE` was low, which was decoded only when the head was
sent, so that a routing register written while it waited in staging gave it
the output VC of one configuration and the lookahead of another. Each has
testbench runs that fail on the RTL before the mend and pass after it
(`rowlim_write`, `held_route`, `line_held_route`, `request_enable`,
`raw_held_route`, `raw_held_size`, `raw_held_wrap`). Releases 1.0 and 1.1
(doc/release.rst) are layouts of 5e91922 and carry these four faults.

Beside the RTL, the SRAM's late derate at SS scales its typical view by the
kit's SS-to-TT clock-to-Q ratio (1.48, review row F4), the IR check's feed
points are those of the delivered floorplan and `make signoff` holds them to
the database (F5), and the function constraints handed over carry each
revision's period (F6).

**The clock skew's cause is mended; the two clocks' balance is mended again
and not yet routed.** The 104.0 ps of `clk_core` skew at SS on the layouts of
the mended RTL came from the tree builder's own latency balance, which put up
to four delay buffers in series ahead of clock gates whose registers then
came up to 85 ps after the ungated mean, before any routing. The flow now
takes out each such delay buffer where the timer shows the gated registers
below it late (`flow/cts_delay_trim.tcl`, 1a757d4) and gives the slowest leaf
inputs a stronger driver (`flow/cts_upsize.tcl`, 41f671f). On run 32's routed
base (41f671f) `make check-clock` read **37.3 ps** of `clk_core` skew at SS
and 27.6 ps at FF, within the listed 51.0 ps, which the check now enforces at
SS on all three revisions. The same layout put the two clocks' means
**31.5 ps apart at SS**, over the limit of 30 ps (review row R14): the tree
step's placement estimate overstates the long `clk_core` tree against the
short `clk_axi` one by 35 ps at SS and 28 ps at FF. f99e2b5 sizes the
`clk_axi` chain on the means corrected by that drift; no routed run of it
exists (runs/32_signoff_41f671f.rst).

**Nothing of the mended RTL is released.** Run 32, `make signoff` of 41f671f
from an empty build, took 3 h 40 min to GDS (1 h 40 min in run 31) and did
not finish within its session; its base misses the means limit, so it is not
the release run. Its closed base passed the sign-off command run by hand
(**SIGNOFF PASS**, 29 passed, +11.4 ps at 969.7 ps, without `--record`), and
its 1.0625 GHz revision closed at +10.1 ps with 603 swaps, unjudged; its
revision 1.1's patch route was killed for memory when CI was started beside
it, so that revision has no layout (runs/32_signoff_41f671f.rst). The last layouts with verdicts for all
revisions are run 31's, of b3fdc1b: **SIGNOFF PASS** for the base (+10.4 ps)
and the 1.0625 GHz revision (+10.0 ps at 941.2 ps), with the old tree
(104.0 ps of skew); revision 1.1 of b3fdc1b closed at **-6.9 ps** with **893
instances touched (1.01%)** and has no verdict (runs/31_signoff_b3fdc1b.rst).
The figures below are run 31's unless a row names run 32. Every figure that
involves the SRAMs rests on their typical-only model, so it is an estimate.

| Target | Requirement or limit | Base, 1.03125 GHz (`closed`) | ECO, 1.0625 GHz (`eco`) | Revision 1.1, 1.0625 GHz (`wrap`) | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | run 31: **SIGNOFF PASS** (28 passed; N/A: frozen, antenna, rebuilt, levels, faults, record); run 32 (41f671f, new tree), by hand without `--record`: **SIGNOFF PASS** (29 passed), +11.4 ps, hold +6.8 ps, 120.4 mW | **SIGNOFF PASS** (29 passed; N/A: antenna, rebuilt, levels, faults, record) | run 31: not run (lane stopped); trial of b0f6701: SIGNOFF PASS (30 passed; N/A: antenna, rebuilt, levels, faults), not a sign-off of the committed script | run 31, b3fdc1b; trial b0f6701 |
| RTL | frozen, faults mended with a failing-then-passing run | 5e91922 mended at de3bc1e and 035d789 | same RTL | 035d789 with eco/wrap.patch of a3f67a9 | 035d789, a3f67a9 |
| Testbench (12 entries, 16 items) | all pass | all pass; latency 6 (grant needed) and 5 (output VC owned); workload 1.000 in, 0.9952 out flit per cycle (262.7 Gb/s at 1.03125 GHz) | same RTL; 270.7 Gb/s at 1.0625 GHz | trial: all pass; `make bench-wrap-check` 0 mismatches, 13,244 landings and 24,930 heads in D checked (run 31) | run 31, trial |
| Coverage, lines and branches | at least 90% | 793 of 793 lines, 283 of 284 branches | same RTL | trial: 100% of lines, 99.7% of branches (813 of 813 and 289 of 290 in run 30) | run 31, trial |
| Mutants, all and control | at least 85% and 70% | 27 of 30, 18 of 20; the five survivors are those of de3bc1e, argued as equivalent (doc/verification.rst) | same RTL | trial: 27 of 30, 18 of 20, the survivors of the base | run 31, trial |
| Cells | about 48,000 as placed (limit 96,000) | 85,899 synthesized; 88,738 placed as the sign-off command counts them | same | 88,738 + 638 patch instances (b0f6701) | run 31, trial |
| Starting utilization | 46% +- 2 | 47.6% (15,031 of 31,557 um2) | same | same | run 31, `make check-floorplan` |
| Outline | strip about five times as long as tall | 399.76 x 81.54 um, aspect 5.01 | same | same | f7f5958 |
| Setup at SS, function mode | met at the period | +10.4 ps at 969.7 ps (routed -7.3 ps, 156 swaps) | +10.0 ps at 941.2 ps (routed -18.1 ps, 814 swaps) | run 31: **-6.9 ps** after two rounds (routed -101.9 ps, 263 swaps); trial: +10.4 ps (routed -101.3 ps, 245 swaps), sign-off +10.4 ps | run 31, trial |
| SRAM-launched paths at SS (6,160 endpoints) | met | worst +97.9 ps | worst +100.5 ps | trial: worst +62.2 ps (staging entries' `lookahead[0]`) | run 31, `make sram-paths` with the sign-off SPEF |
| Hold at SS, TT and FF | met | +29.3, +16.3, +4.3 ps | same | trial: +29.1, +16.3, +4.3 ps | run 31, trial |
| Slew, capacitance (electrical) | within Liberty and the SDC | 13 of 13; worst slew 256 ps (at most 320) | 13 of 13 | trial: 13 of 13 | run 31, trial |
| SLVT share | at most 32% | 8.1% | 9.0% | trial: 9.8% | `make check-vt`, `make eco-vt`, `make wrap-vt` |
| Cells touched by the ECO | at most 4% (1% for revision 1.1) |  | 814 of 88,750 (0.92%), Vt swaps only; 12 macros kept | run 31: **893 (1.01%), fails**; trial: 879 (0.99%) | `make eco-touched`, `make wrap-touched` |
| Port register skew, `clk_core` at SS | within 5% of the period | 22.3 ps | 22.3 ps | trial: 22.5 ps | run 31, trial |
| Static IR drop | at most 3% | VDD 1.73% (12.1 mV), VSS 1.22% | VDD 1.77% (12.4 mV), VSS 1.25% | trial: VDD 1.77% (12.4 mV) | run 31, trial, with the feed points of the delivered floorplan |
| Power at TT on the workload | reported | 120.4 mW (an estimate) | 123.2 mW | trial: 123.4 mW | run 31, trial |
| LVS, DRC (72 windows), equivalence, gate-level simulation, constraints | pass | pass | pass | trial: LVS, DRC, equivalence, RTL equivalence, gate-level simulation, constraints pass; run 31: scan shift, gate-level reset and clock gate enables pass | run 31, trial |
| Hand-off views | written and read back, period in the SDC | pass; function constraints at 969.697 ps | pass; function constraints at 941.176 ps | not written in run 31 or the trial | run 31, `make views`, `make views-check` |
| Clock skew of `clk_core` | about 30 ps (goal); at most the listed 51.0 ps at SS | run 31: **104.0 ps** at SS, 61.6 ps at FF (old tree); run 32 (41f671f): **37.3 ps** at SS, 27.6 ps at FF | same tree | same tree | `make check-clock`; signoff/pending |
| Mean arrivals of `clk_core` and `clk_axi` | within 30 ps at every corner (review row R14) | run 31: 26.4 ps apart; run 32: **-31.5 ps at SS, fails**, -9.4 ps at FF | same tree | same tree | `make check-clock`; mended in f99e2b5, not routed |

Open items, each in [signoff/pending](signoff/pending) or listed here:

* One `make signoff` of the release commit from an empty build with SIGNOFF
  PASS for the three revisions, revision 1.1 built by the committed script of
  b0f6701 within its 1% touched limit, `make check-clock` passing on all
  three, and then the release notes and integration notes of the new version
  (`release_run`). It needs about 5 to 7 hours on this machine (run 32 took
  3 h 40 min to GDS), so it has to start at the beginning of a session.
  doc/integration.rst still gives the figures of release 1.1 (run 28).
* The `clk_axi` balance of f99e2b5 rests on the routed drift of two layouts;
  no routed run of it exists.
* `make signoff` fails a lane that did not finish (`scripts/lane_check.sh`,
  `make lane-check-fault` in CI); no `make signoff` has finished with it.
* `clk_core` skew: the goal of about 30 ps is missed (37.3 ps at SS on run
  32's routed base), and `make check-clock` holds it to the listed 51.0 ps at
  SS (signoff/pending, `clock_skew`).
* The scoped hold pass of revision 1.1's first round leaves one patch
  endpoint under its 15 ps aim, with hold met at every corner.
* The SRAM's setup and hold checks are taken from its typical view unscaled;
  only its clock-to-output follows the corner ratio.
* Mutant survivors on the mended RTL are argued as equivalent by hand and by
  simulation with a checksum of every output; no formal proof finished.
  Seed 2's survivor `f_reach_idle[3]` (argued on 5e91922) was not run against
  the current testbench, and no run checks the take rule after a `ROWLIM`
  write.
* Testbench weaknesses found while writing the new runs: `request_enable`
  relies on the AXI slave's fixed latency to line a write up with a pick (it
  fails, not passes, if that changes), the request-rise check does not judge
  the cycle between a `CTRL` write's handshake and the edge before its
  response, and the revision 1.1 bound checker compares a decoded head's
  landing with the RTL's own D decision (the dateline is judged at the pins
  by the reference model). The raw-head runs were seen to fail only on a wrong
  lookahead, since the RTL before the mend already kept the output VC; they
  run at `STAGE_DEPTH` 3 only, and the dropped case of `raw_held_wrap` sends
  staged heads over a link that the new `WRAP` calls missing, as the rule
  requires.
* The detailed route of revision 1.1's patch can stop with DRT-1231 on an
  untouched pin; the Makefile names the three pins seen in runs 25 to 29, and
  their nets are routed again from the start in every patch route. Run 32
  stopped on a fourth (`u_csr.g_counter[15].value[11]`, SE), which the script
  routes again in a second attempt, at the cost of a second route (run 32's
  second attempt did not finish).
* The DRC deck runs on 72 of the die's 360 windows in each sign-off run.
* `make signoff` needs the machine to itself: detailed routing peaks near
  36 GB of the 48 GB.

Revision 1.1's patch of the RTL of de3bc1e (run 29, with the slice 0 decoder
at X) is eco/wrap.patch and the eco/ scripts of eaa8642.

CI (`.ci/run` in a clean clone with an empty HOME) passed 8 of 8 steps in
20 min 33 s on e7a93aa, beside run 32 (15 min 0 s on 41f671f; 7 min 7 s
alone on 0c88b47), the function checks of both revisions' RTL and `make
xcheck` among them. CI places the wirelength-driven variant (`ci`), not the
flow's own timing-driven placement: the timing-driven global placement of this
netlist takes 10 minutes on 8 threads (run 14), and with synthesis, the
floorplan, the bench and the mutants CI would pass its 20-minute aim. A crash
in timing-driven placement therefore shows only in `make place`.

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
| `make signoff` | The three revisions from a clean checkout: the build to GDS, `make close`, `make eco`, `make wrap-patch` and `make wrap` in series (detailed routing peaks near 35 GB), then the feed-point check and four lanes side by side (the sign-off command, the SRAM path report and views of `closed`, of `eco` half an hour later and of `wrap` an hour later, each with `--record` on 4 threads, with the ECO and revision 1.1 checks; the own checks on `closed` and `wrap`); `SIGNOFF_LANES_ONLY=1` runs the lanes alone on a finished build; exits non-zero unless every step passes and every verdict is SIGNOFF PASS (outside CI). Its time depends on the machine: the two-revision run took 2 h 30 min on 12 threads in run 20 (1 h 47 min to GDS) and 4 h 17 min on another machine (3 h 3 min to GDS); with revision 1.1 it took 5 h 16 min on 12 threads in run 28 (2 h 7 min to GDS, 61 min for the patch and its route, 1 h 45 min of lanes), and in run 30 the build to GDS took 1 h 40 min, the patch 53 min and the lanes 1 h 53 min |
| `make lane-check-fault` | The lane check that `make signoff` runs after its lanes (`scripts/lane_check.sh`), on four finished lanes and on a stopped one |
| `make bench-wrap`, `make function-wrap`, `make bench-wrap-check` | Revision 1.1's function checks: eco/wrap.patch applied to a copy of the RTL and testbench (`build/wrap/src`), the bench and the function checks on it through `signoff/torus_ingress_wrap.toml`, and the bound checker of the landing and refill rules; the checker has three `-fault` twins |
| `make wrap-patch`, `make wrap`, `make wrap-round2` | Revision 1.1 on the routed 1.0625 GHz revision: the patch's logic mapped and its targets found by function (`wrap-logic`, `wrap-find`), the cells added beside their loads and their nets routed (`eco/wrap_eco.tcl`, variant `wrap_patch`), then the closing rounds with their own extraction (variants `wrap_round1` and `wrap`) |
| `make wrap-judge` | A placed patch timed before routing, with the revision's sign-off parasitics on the nets that it leaves alone |
| `make wrap-touched`, `make wrap-clock`, `make wrap-macros`, `make wrap-vt`, `make wrap-views-compare` | Own checks of revision 1.1 against the 1.0625 GHz revision: instances touched within 1%, no clock tree cell changed, macro places, SLVT share, and the abstract and pin order equal; the first two and the views comparison have `-fault` twins, and the macro and SLVT checks are the scripts of `eco-macros` and `check-vt`, whose twins are `eco-macros-fault` and `check-vt-fault` |
| `make drc-seed`, `make drc-windows` | The sign-off command's DRC alone on another window draw (`DRC_SEED=N`, `DRC_CONFIG`, own `--out`), and the tally of windows that the draws cover (`scripts/drc_windows.py`); the tally has a `-fault` twin |
| `make views`, `make views-check` | The hand-off views of a routed variant (`VIEWS_VARIANT`): timing models at SS, FF and TT, abstract LEF, pin order, netlist, SPEF, GDS and SDC, and the check that reads them back; the check has a `-fault` twin |
| `make check-vt`, `make check-clock`, `make gate-sim`, `make check-gate-enables` | Own checks of the layout and netlist: SLVT share, clock tree balance and `clk_core` skew within the listed 51.0 ps at SS (`CLOCK_SLOW_SPEF` and `CLOCK_FAST_SPEF` for each corner's extraction), gate-level reset, no clock gate enable in the pick's fan-out; each has a `-fault` twin |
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
