#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_run
mkdir -p "$out"
results=build/flow/torus_ingress/base/results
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

# Build the block to GDS
step build make final

# Run the sign-off command
# Only SIGNOFF PASS counts. SIGNOFF OPEN exits 0 with misses on the pending list, so the
# verdict line is read as well.
step command signoff run signoff/torus_ingress.toml --out build/signoff/full
verdict=$(grep -h "^SIGNOFF " "$out/command.log" | tail -1)
echo "signoff: verdict ${verdict:-missing}"
if [ "$verdict" != "SIGNOFF PASS" ] && [[ " $failed_names " != *" command "* ]]; then
  failed_names="$failed_names command"
fi

# Run the project's own checks
step floorplan make check-floorplan
step scan-sim make scan-sim SCAN_DB=$results/6_final.odb
step vt-share make check-vt
step clock-tree make check-clock
step gate-sim make gate-sim
step gate-enables make check-gate-enables
step xcheck make xcheck

if [ -n "$failed_names" ]; then
  echo "signoff: failed steps:$failed_names"
  exit 1
fi
echo "signoff: every step passed"
