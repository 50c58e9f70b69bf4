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
-48 ps at 969.7 ps with -0.0 ps (run 15). The block is routed in the outline
399.76 x 81.54 um (from f7f5958) with no routing violation, and a round of
threshold-voltage swaps on the routed database (`make close`, 226 cells)
closes the last setup misses of the pick loop, so the base revision is the
variant `closed`. The ECO revision starts from it and swaps 703 cells (0.80%)
towards 1.0625 GHz (`make eco`), the variant `eco`. Every figure that involves
the SRAMs rests on their typical-only model, so it is an estimate.

**Both revisions are signed off.** `make signoff` of 1b8517e from a clean
clone ([run 20](runs/20_signoff_1b8517e.rst), 2026-12-22) rebuilt the base to
GDS, closed it and built the ECO, and `signoff run` gave SIGNOFF PASS for
`signoff/torus_ingress.toml` (27 checks passed) and for
`signoff/torus_ingress_eco.toml` (28 passed); every own check and both
revisions' views passed too. The run's own script still exited 1, since it
compared the whole verdict line with `SIGNOFF PASS`; that comparison is fixed
(d542a54). `signoff run --release` on both configurations, on run 20's
databases, gave SIGNOFF PASS for both (28 and 29 checks passed, `record`
included). [Run 22](runs/22_signoff_501e389.rst), `make signoff` of the
release commit 501e389 from a clean clone, gave SIGNOFF PASS for both
revisions again, every step passed, and it exited 0. The flow repeats
exactly: runs 17, 19, 20 and 22 gave the same figures at every stage
compared.

What is not met: the `clk_core` skew is 51.0 ps at SS against a goal of about
30 ps (signoff/pending). It is the project's own goal and no sign-off check
judges it. Three attempts are recorded. The third
([run 23](runs/23_skew_attempt3_7b34d49.rst), 7b34d49) put run 21's leaf
balance into the tree stage and padded early clock gates again with the
global route's parasitics: 33.1 ps at global route, but 66.1 ps routed, and
it signed off both revisions with the hold margin at FF down from 6.9 to
1.1 ps. Attempt 2 alone, routed as a trial ([run 24](runs/24_skew_attempt2_routed_5738b99.rst)),
reads 47.0 ps; it is not in the flow, since taking it in needs both
revisions signed off again. The flow went back to the release (5738b99), so the flow, scripts
and constraints at the head of main are those of 501e389, except the report
line of the ECO round (acbd103, which changes no swap), and the figures
below are runs 20 and 22.

**Revision 1.1 (the wraparound enable) is signed off and released as
version 1.1** (doc/release.rst: the commit "Release 1.1", which records run 28 of d776b59). The interface specification adds the
register `WRAP` (0x018), which makes a dimension a line without wraparound
links; the RTL and testbench change is eco/wrap.patch on the frozen RTL, and
the netlist change is made on the routed 1.0625 GHz revision. Three patch
structures were tried: the first ([run 25](runs/25_wrap_patch_6434d9b.rst))
read -650.0 ps at 941.2 ps, the second ([run 26](runs/26_wrap_patch2_c1020b5.rst))
-299.2 ps, and the third ([run 27](runs/27_wrap_patch3.rst), RTL of 46544a1)
closed after two rounds of SLVT swaps. [Run 28](runs/28_signoff_d776b59.rst),
`make signoff` of d776b59 from a clean clone beside the lock folder
(2026-12-24, 5 h 16 min on 12 threads), rebuilt all three revisions and gave
**SIGNOFF PASS** for each: the base (28 checks passed), the 1.0625 GHz
revision (29) and revision 1.1 (29: setup +10.1 ps at SS, hold +7.6 ps at
FF, `equiv`, `frozen`, `routing`, LVS, DRC on its 72 windows, IR 1.77%,
122.5 mW); every own step passed and it exited 0. In that run the patch's
301 instances routed without a stop (run 27's retry after DRT-1231 is gone,
and the router's report ends at 0 items), the rounds swapped 259 cells, and
560 instances are touched (0.64%, limit 1%); the clock tree cells and macros
are unchanged, and revision 1.1's abstract and pin order equal the 1.0625 GHz
revision's. `signoff run --release` on its configuration, on run 28's database, gave
**SIGNOFF PASS** with 30 checks passed (`record` 21 of 21). DRC on ten further
window draws of its database (seeds 2 to 11) passed, and with the default
draw covered 264 of the die's 360 windows; the other 96 were not checked
(listed in the run record). Figures below: the base and ECO
columns are runs 20 and 22, repeated by run 28; the revision 1.1 column is
run 28 unless it says otherwise.

| Target | Requirement or limit | Base, 1.03125 GHz (`closed`) | ECO, 1.0625 GHz (`eco`) | Revision 1.1, 1.0625 GHz (`wrap`) | Run, commit |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** (27 passed; N/A: lock outside the working tree, frozen, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (28 passed; N/A: lock outside the working tree, antenna, rebuilt, levels, faults, record) | **SIGNOFF PASS** (run 28, `make signoff` of d776b59): 29 passed, `lock` included; N/A: antenna, rebuilt, levels, faults, record | run 20, 1b8517e; run 22, 501e389; runs 26, 27; run 28, d776b59 |
| Release bars (`signoff run --release`) | nothing open | **SIGNOFF PASS** (28 passed, `record` 21 of 21) | **SIGNOFF PASS** (29 passed, `record` 21 of 21) | **SIGNOFF PASS** (30 passed, `record` 21 of 21; run 28's database) | run 20's databases, 1b8517e |
| RTL freeze | declared | 5e91922 | same RTL | 5e91922 with eco/wrap.patch (the specification change of revision 1.1) | README, 5e91922 |
| Testbench, twelve entries (16 items) | all pass | all pass; latency 6 (grant needed) and 5 (output VC owned) on every input VC; stream 1.000 and workload 1.000 in / 0.9952 out flit per cycle (262.7 Gb/s at 1.03125 GHz) | same RTL; 270.7 Gb/s at 1.0625 GHz | all 16 pass on the patched RTL of 46544a1, with the new runs `wrap_config`, `line_routes`, `line_drops`, `line_load` (1.000 in, 0.9965 out with X unwrapped in run 25) and `enable_edge`; the bound checker (`make bench-wrap-check`): 22,711 heads in D and 11,156 landings, 0 mismatches, and its three fault cases fail it | run 20; run 27 |
| Coverage, lines and branches | at least 90% | pass | same RTL | 100% of lines, 282 of 283 branches (runs 27, 28) | run 20; run 27 |
| Mutants, all and control | at least 85% of all, 70% of control | 27 of 30 (90%) and 17 of 20 (85%) at the committed seed; 26 of 30 and 17 of 20 at seed 2; with the testbench after the release, 27 of 30 and 17 of 20 at both | same RTL | 27 of 30 and 18 of 20 at the committed seed (run 28; run 27: 17 of 20); 27 of 30 and 17 of 20 at seed 2 (run 27, 46544a1) | run 20; seed 2: `signoff run ... --only lock,design,bench,coverage,mutants --seed 2` on 09cbb9a (released testbench) and on the testbench commit after it |
| Protocol models | no error | pass at depths 3 and 2; 15 planted faults caught | same RTL | pass unchanged; routing does not enter them | `make model`, f1a1719 |
| Cells | about 48,000 as placed (limit 96,000) | 84,396 synthesized (76% over the estimate, the cost of the restructure); 87,749 routed instances without fill and taps | same | 87,749 + 301 instances (runs 27, 28) | run 20; run 27 |
| Outline | strip about five times as long as tall, 46% at start | 399.76 x 81.54 um, aspect 5.01 | same | same | f7f5958 |
| Routing | no violation, no overflow | 0 violations (574,108 um); no global-route overflow | unchanged wires | `routing` 5 of 5, 579,950 um, router report 0 items; the patch routed without a stop (run 28). Run 27, after a whole-block retry, had left 1,206 items | run 20 |
| Setup at SS, function mode | met at the period | met: 36 of 36 slack items; +11.8 ps at 969.7 ps (from -31.4 ps on 41 endpoints before `make close`) | met: 36 of 36; +10.0 ps at 941.2 ps (from -16.8 ps on 111 endpoints) | met: 36 of 36 slack items; **+10.1 ps** at 941.2 ps after two closing rounds (run 28), from -117.9 ps on 21 endpoints routed; run 27: +5.8 ps; run 26: -299.2 ps, run 25: -650.0 ps | run 20; run 28, d776b59 |
| Hold at SS, TT and FF, both modes | met | met (worst +6.9 ps at FF) | met (+6.9 ps at FF) | met (+7.6 ps at FF, +15.8 ps at TT, +24.4 ps at SS; run 28) | run 20 |
| Slew, capacitance (electrical) | within Liberty and the SDC | 13 of 13 pass (run 12: 30 pins over 320 ps) | 13 of 13 pass | 13 of 13 (run 28; one driver to SLVT by the slew pass) | run 20 |
| Cells touched by the ECO | at most 4% |  | 703 of 87,749 (0.80%), Vt swaps only | 560 of 87,749 (0.64%, limit 1%): 301 patch instances and 259 swaps, none moved or removed (run 28); run 27: 0.71%, run 26: 2.09% | `make eco-touched`, run 20 |
| SLVT share | at most 28% base, 32% ECO | 8.8% | 9.6% | 10.1% (run 28) | `make check-vt`, `make eco-vt`, run 20 |
| Macros in the ECO | place and orientation kept |  | 12 of 12 kept; frozen 5 of 5 | 12 of 12 kept; frozen 5 of 5; 1,883 clock tree cells unchanged (run 28) | `make eco-macros`, run 20 |
| Clock skew of `clk_core` | about 30 ps (goal) | **51.0 ps** at SS, 37.2 ps at FF (run 12: 100.3 ps); the two clocks' means 15.1 ps apart (limit 30) | same tree | 50.9 ps at SS; tree cells unchanged (run 28) | `make check-clock`, runs 20 and 22; attempt 2 routed as a trial (run 24): 47.0 ps, not in the flow; attempt 3 (7b34d49, run 23): 33.1 ps at global route, 66.1 ps routed, reverted |
| LVS, equivalence, structure, crossings | pass | pass | pass | pass (run 28) | run 20 |
| Clock-pin slew at TT, port registers by the mean arrival | at most 60 ps; within 5% of the period or 30 ps | pass, 16 of 16 clock items (run 12: 83.2 ps) | 16 of 16 | 16 of 16 (run 28) | run 20 |
| Static IR drop | at most 3% | VDD 1.73% (12.1 mV), VSS 1.42% (9.9 mV) | VDD 1.77% (12.4 mV), VSS 1.46% (10.2 mV) | 12.4 mV, 1.77% (run 28) | run 20 |
| Power at TT on the workload | reported | 119.6 mW, 92.2 mW of it in the SRAMs (from their Liberty and the specification's 2.0 mW each: an estimate) | 122.4 mW | 122.5 mW: 94.2 mW in the SRAMs by the same count, 28.3 mW in the standard cells (run 28) | run 20 |
| DRC (72 of 360 windows), RTL equivalence, gate-level simulation (24 items) | pass | pass | pass | pass (run 28); seeds 2 to 11 pass as well, 264 of 360 windows covered, 96 never checked | run 20 |
| Constraints (sdc, constrained, exceptions) | pass | pass | pass | pass (run 28) | run 20 |
| Scan shift, gate-level reset, four-state reset, floorplan, clock gate enables | own checks pass | pass (16 chains, 13,173 flops) |  | scan shift (16 chains, 13,179 flops), gate-level reset, clock gate enables and the bound checker pass (run 28); the four-state reset and floorplan checks run on the base only | run 20's own checks; run 26 |
| Hand-off views, read back | LEF, Liberty per corner, pin order, SPEF, SDC, GDS agree | pass; each corner's timing model is written in an OpenROAD session of its own with only that corner's Liberty loaded (doc/integration.rst), and the smallest `cell_rise` value of each model reads 348.5 ps at SS, 264.9 at TT and 217.6 at FF in run 23's base | pass | pass (run 28); abstract and pin order equal the 1.0625 GHz revision's (`make wrap-views-compare`); the largest setup at a `clk_core` input reads 17 ps at SS against -90 ps (run 28 record) | `make views`, `make views-check`, runs 20, 22 and 23; run 28, d776b59 |

Open items, each in [signoff/pending](signoff/pending) or listed here:

* Revision 1.1 is signed off (run 28 and `--release` on its database).
  Weaknesses found:
  the detailed route of a patch can stop with DRT-1231 on an untouched pin
  (run 27); the Makefile names the two pins seen so far, and a new pin
  would again need the retry, which reworks the whole block. A route of the
  touched nets alone, with the other wires held, is not written. The
  largest setup at a `clk_core` input in revision 1.1's models reads about
  100 ps more than in the 1.0625 GHz revision's (17 against -90 ps at SS);
  the input path was not identified. Run 28's figures for revision 1.1
  differ from run 27's (setup +10.1 against +5.8 ps, 560 against 624
  instances touched), since run 27's database came from the retry.
  CI (`.ci/run` in a clean clone with an empty HOME) passed 7 of 7 steps in
  11 min 3 s on 47c99cb (release 1.1), the function checks of both
  revisions' RTL among them.
* DRC on revision 1.1: the default draw and seeds 2 to 11 passed and cover
  264 of the 360 windows; 96 windows, mostly at the die's west and east ends
  in the southern rows and in the northern row, were never checked
  (runs/28_signoff_d776b59.rst lists them).
* The lock carries the die-area goal (at most 32,597 um2); `signoff lock`
  prints LOCK PASS, and in run 28 the `lock` check passed in all three
  configurations. The outline of every revision is the 399.76 x 81.54 um die
  (32,596.4 um2), and the `goals` check passed it in run 28.
* `clk_core` skew is 51.0 ps at SS against the goal of about 30 ps, after
  three attempts: fence join (100.3 to 51.0 ps routed); leaf balance after
  the tree (53.7 to 41.5 ps at global route, run 21; 47.0 ps routed in run
  24, a trial not in the flow and not signed off); and that balance in the
  flow with early gates padded again at global route (33.1 ps at global
  route, 66.1 ps routed, run 23, reverted). What limits it: neither the tree
  stage's estimate nor the global route's predicts the routed balance of
  gated against ungated branches to within the 10 to 15 ps that the fixes
  move, so a fix judged before detailed routing moves the registers by the
  error of its estimate. A balance on routed parasitics (a clock ECO with an
  incremental detailed route) was not tried. See signoff/pending.
* In run 23's closing round, the round's report line after its one hold swap
  read setup WNS -1549.5 ps with 0 failing endpoints: the timer's own worst
  slack had gone stale. acbd103 reports from the paths that the passes read
  (the round rerun on run 23's base prints +10.3 ps and writes the same
  netlist and DEF); the swaps never read that figure.
* The aim of zero slack at 941.2 ps after placement was missed by 28.5 ps on
  34 endpoints (review row R48); the ECO closed that period on the routed
  block instead, with 0.80% of the instances.
* Mutant survivors of the released testbench: at the committed seed the
  `give_up` term in the row counter of output VC (0, 2), `next_idle`, and the
  `owned` term in the grant of output VC (2, 3) (control draw); at seed 2 the
  reset value of `xbar_flit_head`'s register in `xbar_tx`, `f_reach_idle[3]`,
  the `ready` compare, and the `stale` terms of output VCs (0, 4), (5, 7) and
  (3, 4) (control draw). After the release, the testbench gained two checks
  (a head must not reach the crossbar before the block can have seen its
  grant, and paired lanes in `stream`) that catch the `ready` compare, and
  doc/verification.rst argues the others from the specification, one of them
  (`next_idle`) from a reading of the netlist that was not simulated. With
  that testbench the check catches 27 of 30 and 17 of 20 at both seeds.
* `lock` is N/A in a clone without the lock folder beside it, as in CI and in
  runs 20 and 22; `signoff lock` in the working tree printed LOCK PASS.
* The DRC deck runs on 72 of the die's 360 windows, drawn by a seed, in every
  sign-off run, `--release` included. Eight more draws on the base (seeds 2
  to 9) passed, and with the default draw they covered 253 of the 360 windows
  (run 22's record); the other 107 were not checked.
* `make signoff` needs the machine to itself: detailed routing peaks at about
  35 GB of the 48 GB, and a start beside two sign-off runs was killed for
  memory.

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
| `make signoff` | The three revisions from a clean checkout: the build to GDS, `make close`, `make eco`, `make wrap-patch` and `make wrap` in series (detailed routing peaks near 35 GB), then four lanes side by side (the sign-off command and views of `closed`, of `eco` half an hour later and of `wrap` an hour later, each with `--record` on 4 threads, with the ECO and revision 1.1 checks; the own checks on `closed` and `wrap`); exits non-zero unless every step passes and every verdict is SIGNOFF PASS (outside CI). Its time depends on the machine: the two-revision run took 2 h 30 min on 12 threads in run 20 (1 h 47 min to GDS) and 4 h 17 min on another machine (3 h 3 min to GDS); with revision 1.1 it took 5 h 16 min on 12 threads in run 28 (2 h 7 min to GDS, 61 min for the patch and its route, 1 h 45 min of lanes) |
| `make bench-wrap`, `make function-wrap`, `make bench-wrap-check` | Revision 1.1's function checks: eco/wrap.patch applied to a copy of the RTL and testbench (`build/wrap/src`), the bench and the function checks on it through `signoff/torus_ingress_wrap.toml`, and the bound checker of the landing and refill rules; the checker has three `-fault` twins |
| `make wrap-patch`, `make wrap`, `make wrap-round2` | Revision 1.1 on the routed 1.0625 GHz revision: the patch's logic mapped and its targets found by function (`wrap-logic`, `wrap-find`), the cells added beside their loads and their nets routed (`eco/wrap_eco.tcl`, variant `wrap_patch`), then the closing rounds with their own extraction (variants `wrap_round1` and `wrap`) |
| `make wrap-judge` | A placed patch timed before routing, with the revision's sign-off parasitics on the nets that it leaves alone |
| `make wrap-touched`, `make wrap-clock`, `make wrap-macros`, `make wrap-vt`, `make wrap-views-compare` | Own checks of revision 1.1 against the 1.0625 GHz revision: instances touched within 1%, no clock tree cell changed, macro places, SLVT share, and the abstract and pin order equal; the first two and the views comparison have `-fault` twins, and the macro and SLVT checks are the scripts of `eco-macros` and `check-vt`, whose twins are `eco-macros-fault` and `check-vt-fault` |
| `make drc-seed`, `make drc-windows` | The sign-off command's DRC alone on another window draw (`DRC_SEED=N`, `DRC_CONFIG`, own `--out`), and the tally of windows that the draws cover (`scripts/drc_windows.py`); the tally has a `-fault` twin |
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
| `make skew-trial` | The clock skew trial of run 21: `flow/cts_balance.tcl` on the tree stage's snapshot, with the `clk_core` arrivals by leaf net before and after (`scripts/report_clock_groups.tcl`); not part of the flow |

## Tools

The project needs these installed tools:

* `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  signs a revision off.
* OpenROAD-flow-scripts with its asap7 platform (`FLOW_HOME`), Yosys with
  `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout.
* The Debian package `rumur` and `gcc` for `make model`.

`build/` holds every generated file and is never committed.
