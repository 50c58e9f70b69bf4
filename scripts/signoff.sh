#!/usr/bin/env bash
# Full sign-off run
# It builds the base revision to GDS and closes it, takes it through the ECO rounds to the
# 1.0625 GHz revision, and patches and routes revision 1.1 on that. Detailed routing peaks
# near 35 GB, so every build step runs before the judging lanes start. Four lanes then run
# side by side: the sign-off command and the views of each revision, and the project's own
# checks. Each sign-off command takes 4 threads and records its figures in runs/signoff.csv;
# the commands start half an hour apart, so that no two write the file at the same time.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_run
rm -rf "$out"
mkdir -p "$out"
closed=build/flow/torus_ingress/closed/results
failed="$out/failed_steps"
: > "$failed"

# Run one step and keep going; a failure is written to $failed, which every lane shares
step() {
  local name="$1"
  shift
  echo "signoff: $name started $(date +%T)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed $(date +%T)"
  else
    echo "$name" >> "$failed"
    echo "signoff: $name FAILED $(date +%T), last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# Judge one revision
# Only SIGNOFF PASS counts. SIGNOFF OPEN exits 0 with misses on the pending list, so the
# verdict line is read as well.
judge() {
  local name="$1" config="$2" folder="$3"
  step "$name" signoff run "$config" --record --out "$folder" -j 4
  verdict=$(grep -h "^SIGNOFF " "$out/$name.log" | tail -1)
  echo "signoff: $name verdict ${verdict:-missing}"
  # The line goes on after the verdict ("SIGNOFF PASS torus_ingress: 27 passed; ..."), so
  # only its first two words are compared; run 20 failed its own steps on the whole line.
  if [ "$(echo "$verdict" | cut -d' ' -f1-2)" != "SIGNOFF PASS" ] && ! grep -qx "$name" "$failed"; then
    echo "$name" >> "$failed"
  fi
}

# Views of one revision, written and read back
views() {
  step "views-$1" make views VIEWS_VARIANT="$1"
  step "views-check-$1" make views-check VIEWS_VARIANT="$1"
}

# Build the three revisions
# SIGNOFF_LANES_ONLY=1 judges the databases that a finished build left, and builds nothing.
if [ "${SIGNOFF_LANES_ONLY:-0}" = 1 ]; then
  echo "signoff: SIGNOFF_LANES_ONLY set, no build step run; judging the databases in build/flow"
else
  step build make final
  step close make close
  step eco make eco
  step wrap-patch make wrap-patch
  step wrap make wrap
fi
step power-sources make power-sources-check

# Lane 1: the base revision's sign-off command and views
base_lane() {
  judge command signoff/torus_ingress.toml build/signoff/closed
  step sram-paths make sram-paths SRAM_PATHS_DB=$closed/6_final.odb SRAM_PATHS_SPEF=build/signoff/closed/parasitics/SS.spef
  views closed
  touch "$out/lane_base.done"
}

# Lane 2: the ECO revision, its sign-off command and views
eco_lane() {
  sleep 1800
  judge eco-command signoff/torus_ingress_eco.toml build/signoff/eco
  step eco-sram-paths make sram-paths SRAM_PATHS_DB=build/flow/torus_ingress/eco/results/6_final.odb \
    SRAM_PATHS_SPEF=build/signoff/eco/parasitics/SS.spef SRAM_PATHS_PERIOD=941.176
  step eco-touched make eco-touched
  step eco-macros make eco-macros
  step eco-vt make eco-vt
  step eco-clock-tree make check-clock CLOCK_DB=build/flow/torus_ingress/eco/results/6_final.odb CLOCK_SPEF= \
    CLOCK_SLOW_SPEF=build/signoff/eco/parasitics/SS.spef CLOCK_FAST_SPEF=build/signoff/eco/parasitics/FF.spef \
    CHECK_OUT=build/checks/eco
  views eco
  touch "$out/lane_eco.done"
}

# Lane 3: revision 1.1, its sign-off command, its checks against the ECO revision and views
wrap_lane() {
  sleep 3600
  judge wrap-command signoff/torus_ingress_wrap.toml build/signoff/wrap
  step wrap-sram-paths make sram-paths SRAM_PATHS_DB=build/flow/torus_ingress/wrap/results/6_final.odb \
    SRAM_PATHS_SPEF=build/signoff/wrap/parasitics/SS.spef SRAM_PATHS_PERIOD=941.176
  step wrap-touched make wrap-touched
  step wrap-clock make wrap-clock
  step wrap-macros make wrap-macros
  step wrap-vt make wrap-vt
  step wrap-clock-tree make check-clock CLOCK_DB=build/flow/torus_ingress/wrap/results/6_final.odb CLOCK_SPEF= \
    CLOCK_SLOW_SPEF=build/signoff/wrap/parasitics/SS.spef CLOCK_FAST_SPEF=build/signoff/wrap/parasitics/FF.spef \
    CHECK_OUT=build/checks/wrap
  views wrap
  step wrap-views-compare make wrap-views-compare
  touch "$out/lane_wrap.done"
}

# Lane 4: the project's own checks on the base revision and on revision 1.1
# The patched sources in build/wrap/src come from the serial build and are only read here,
# since the revision 1.1 sign-off command reads them at the same time.
checks_lane() {
  step floorplan make check-floorplan
  step scan-sim make scan-sim SCAN_DB=$closed/6_final.odb
  step vt-share make check-vt VT_DB=$closed/6_final.odb
  step clock-tree make check-clock CLOCK_DB=$closed/6_final.odb
  step gate-sim make gate-sim GATE_NETLIST=$closed/6_final.v
  step gate-enables make check-gate-enables
  step xcheck make xcheck
  step wrap-scan-sim make scan-sim SCAN_DB=build/flow/torus_ingress/wrap/results/6_final.odb \
    SCAN_CHAINS=build/flow/torus_ingress/wrap/results/scan_chains_cts.txt
  step wrap-gate-sim make gate-sim GATE_NETLIST=build/flow/torus_ingress/wrap/results/6_final.v
  step wrap-gate-enables make check-gate-enables GATE_ENABLE_NETLIST=build/flow/torus_ingress/wrap/results/6_final.v
  step bench-wrap-check scripts/bench_variant.sh wrap-check
  touch "$out/lane_checks.done"
}

# Each lane prints to its own log, shown whole at the end
base_lane > "$out/lane_base.txt" 2>&1 &
lanes=($!)
eco_lane > "$out/lane_eco.txt" 2>&1 &
lanes+=($!)
wrap_lane > "$out/lane_wrap.txt" 2>&1 &
lanes+=($!)
checks_lane > "$out/lane_checks.txt" 2>&1 &
lanes+=($!)
wait "${lanes[@]}"
cat "$out/lane_base.txt" "$out/lane_eco.txt" "$out/lane_wrap.txt" "$out/lane_checks.txt"

# A lane stopped from outside leaves no failed step, so each lane's marker is read too
scripts/lane_check.sh "$out" "$failed" base eco wrap checks

if [ -s "$failed" ]; then
  echo "signoff: failed steps: $(tr '\n' ' ' < "$failed")"
  exit 1
fi
echo "signoff: every step passed"
