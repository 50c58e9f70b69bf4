#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_run
mkdir -p "$out"
closed=build/flow/torus_ingress/closed/results
failed_names=""

# Run one step and keep going
step() {
  local name="$1"
  shift
  echo "signoff: $name started $(date +%T)"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "signoff: $name passed $(date +%T)"
  else
    failed_names="$failed_names $name"
    echo "signoff: $name FAILED $(date +%T), last lines of $out/$name.log:"
    tail -15 "$out/$name.log"
  fi
}

# Build the block to GDS and close it
step build make final
step close make close

# Judge one revision
# Only SIGNOFF PASS counts. SIGNOFF OPEN exits 0 with misses on the pending list, so the
# verdict line is read as well.
judge() {
  local name="$1" config="$2" folder="$3"
  step "$name" signoff run "$config" --out "$folder"
  verdict=$(grep -h "^SIGNOFF " "$out/$name.log" | tail -1)
  echo "signoff: $name verdict ${verdict:-missing}"
  if [ "$verdict" != "SIGNOFF PASS" ] && [[ " $failed_names " != *" $name "* ]]; then
    failed_names="$failed_names $name"
  fi
}
judge command signoff/torus_ingress.toml build/signoff/closed

# Build and judge the ECO revision
step eco make eco
judge eco-command signoff/torus_ingress_eco.toml build/signoff/eco

# Run the project's own checks
step floorplan make check-floorplan
step scan-sim make scan-sim SCAN_DB=$closed/6_final.odb
step vt-share make check-vt VT_DB=$closed/6_final.odb
step clock-tree make check-clock CLOCK_DB=$closed/6_final.odb
step gate-sim make gate-sim GATE_NETLIST=$closed/6_final.v
step gate-enables make check-gate-enables
step xcheck make xcheck
step eco-touched make eco-touched
step eco-macros make eco-macros
step eco-vt make eco-vt

# Write and read back the hand-off views of both revisions
for variant in closed eco; do
  step views-$variant make views VIEWS_VARIANT=$variant
  step views-check-$variant make views-check VIEWS_VARIANT=$variant
done

if [ -n "$failed_names" ]; then
  echo "signoff: failed steps:$failed_names"
  exit 1
fi
echo "signoff: every step passed"
