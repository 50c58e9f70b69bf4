#!/usr/bin/env bash
# Testbench variants beside the sign-off bench
# Usage: scripts/bench_variant.sh route-cfg   every run, with the routing write check bound into the design
#        scripts/bench_variant.sh depth N     the stream run at STAGE_DEPTH N (2 or 3)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "BENCH VARIANT FAIL: $*"; exit 1; }

# Choose the variant
case "${1:-}" in
  route-cfg)
    name=route_cfg
    extra_files="tb/route_cfg_check.sv"
    defines=""
    runs=""
    ;;
  depth)
    depth="${2:-}"
    [[ "$depth" =~ ^[23]$ ]] || fail "STAGE_DEPTH must be 2 or 3, not '$depth'"
    name="depth$depth"
    extra_files=""
    defines="STAGE_DEPTH=$depth"
    runs="+test=stream"
    ;;
  *)
    sed -n '3,4p' "$0"
    exit 2
    ;;
esac
out="build/bench_variant/$name"
rm -rf "$out" && mkdir -p "$out"

# Write the variant's design description and configuration
# Only the bench part differs from design.json. The sign-off configuration is copied with
# its design entry pointing here, so the build, models and verdict are those of 'make bench'.
python3 - "$out/design.json" "$extra_files" "$defines" "$runs" <<'EOF'
import json
import sys

path, extra_files, defines, runs = sys.argv[1:]
design = json.load(open("design.json"))
bench = design["bench"]
bench["files"] += extra_files.split()
if defines:
    bench["defines"] = bench.get("defines", []) + defines.split()
if runs:
    bench["plusargs"] = [runs]
json.dump(design, open(path, "w"), indent=2)
EOF
sed "s#^design = .*#design = \"$out/design.json\"#" signoff/torus_ingress.toml > "$out/torus_ingress.toml"
grep -q "^design = \"$out/design.json\"" "$out/torus_ingress.toml" || fail "no design entry in signoff/torus_ingress.toml"

# Build and run the bench on two cores
echo "bench_variant: $name, building and running through the sign-off command"
status=0
signoff run "$out/torus_ingress.toml" --only bench --out "$out/signoff" -j 2 > "$out/signoff.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" "$out/signoff.log" || true
logs=("$out"/signoff/bench/run.*.log)
[ -f "${logs[0]}" ] || fail "no run log; see $out/signoff.log"
grep -q "^PASS  *bench " "$out/signoff.log" || status=1

# Report each run's figures and the routing write check
for log in "${logs[@]}"; do
  run=$(basename "$log" .log)
  echo "bench_variant: ${run#run.}: $(grep -h -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')"
  grep -h -E "^FIGURE |^route_cfg: |flits per cycle|^ERROR|%Error" "$log" | head -12 | sed 's/^/  /' || true
done
if [ "$name" = route_cfg ]; then
  checked=$(cat "${logs[@]}" | sed -n 's/^route_cfg: \([0-9]*\) cycles checked.*/\1/p' | awk '{sum += $1} END {print sum + 0}')
  reported=$(cat "${logs[@]}" | grep -c "^route_cfg: " || true)
  echo "bench_variant: routing write check reported by $reported of ${#logs[@]} runs, $checked cycles after a write checked"
  if [ "$reported" != "${#logs[@]}" ]; then
    echo "bench_variant: $(( ${#logs[@]} - reported )) runs ended without the check's count"
    status=1
  elif [ "$checked" -eq 0 ]; then
    echo "bench_variant: no run wrote a routing register with the core up"
    status=1
  fi
fi

if [ "$status" = 0 ]; then
  echo "BENCH VARIANT PASS: $name"
else
  echo "BENCH VARIANT FAIL: $name, see $out/signoff.log and $out/signoff/bench"
  exit 1
fi
