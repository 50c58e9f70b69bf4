#!/usr/bin/env bash
# Testbench variants beside the sign-off bench
# Usage: scripts/bench_variant.sh route-cfg   every run, with the routing write check bound into the design
#        scripts/bench_variant.sh depth N     the stream run at STAGE_DEPTH N (2 or 3)
#        scripts/bench_variant.sh wrap-check [SOURCE]
#                                             every run of revision 1.1, with both checks bound, on the
#                                             patched copy of make wrap-source or on SOURCE, a copy of it
set -euo pipefail
cd "$(dirname "$0")/.."

fail() { echo "BENCH VARIANT FAIL: $*"; exit 1; }

# Choose the variant
wrap_source=build/wrap/src
source=""
base_design=design.json
base_config=signoff/torus_ingress.toml
checks=""
case "${1:-}" in
  route-cfg)
    name=route_cfg
    extra_files="tb/route_cfg_check.sv"
    defines=""
    runs=""
    checks="route_cfg"
    ;;
  wrap-check)
    source="${2:-$wrap_source}"
    name=wrap_check
    [ "$source" = "$wrap_source" ] || name="wrap_check_$(basename "$source")"
    base_design=design_wrap.json
    base_config=signoff/torus_ingress_wrap.toml
    extra_files="$source/tb/route_cfg_check.sv $source/tb/wrap_check.sv"
    defines=""
    runs=""
    checks="route_cfg wrap"
    for file in $extra_files $source/rtl/torus_ingress.sv; do
      [ -f "$file" ] || fail "$file is missing; run make wrap-source first"
    done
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
    sed -n '3,7p' "$0"
    exit 2
    ;;
esac
out="build/bench_variant/$name"
rm -rf "$out" && mkdir -p "$out"

# Write the variant's design description and configuration
# Only the bench part differs from the base design description. The sign-off configuration
# is copied with its design entry pointing here, so the build, models and verdict are those
# of 'make bench' (or 'make bench-wrap'). A copy of the patched sources replaces their
# directory in every path.
python3 - "$base_design" "$out/design.json" "$extra_files" "$defines" "$runs" "$wrap_source" "$source" <<'EOF'
import json
import sys

base, path, extra_files, defines, runs, wrap_source, source = sys.argv[1:]
design = json.load(open(base))
bench = design["bench"]
if source and source != wrap_source:
    for files in (design["files"], bench["files"]):
        files[:] = [source + f[len(wrap_source):] if f.startswith(wrap_source + "/") else f for f in files]
    if not any(f.startswith(source + "/") for f in design["files"]):
        sys.exit(f"BENCH VARIANT FAIL: no RTL file of {base} lies under {wrap_source}")
bench["files"] += extra_files.split()
if defines:
    bench["defines"] = bench.get("defines", []) + defines.split()
if runs:
    bench["plusargs"] = [runs]
json.dump(design, open(path, "w"), indent=2)
EOF
config="$out/$(basename "$base_config")"
sed "s#^design = .*#design = \"$out/design.json\"#" "$base_config" > "$config"
grep -q "^design = \"$out/design.json\"" "$config" || fail "no design entry in $base_config"

# Build and run the bench on two cores
echo "bench_variant: $name, building and running through the sign-off command"
status=0
signoff run "$config" --only bench --out "$out/signoff" -j 2 > "$out/signoff.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" "$out/signoff.log" || true
logs=("$out"/signoff/bench/run.*.log)
[ -f "${logs[0]}" ] || fail "no run log; see $out/signoff.log"
grep -q "^PASS  *bench " "$out/signoff.log" || status=1

# Report each run's figures and the routing write check
for log in "${logs[@]}"; do
  run=$(basename "$log" .log)
  echo "bench_variant: ${run#run.}: $(grep -h -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')"
  grep -h -E "^FIGURE |^route_cfg: |^wrap_check: |flits per cycle|^ERROR|%Error" "$log" | head -12 | sed 's/^/  /' || true
done
if [[ " $checks " == *" route_cfg "* ]]; then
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

# Sum the missing-link check over the runs
# Each run must print the check's count line, no run may show a mismatch, and the runs
# together must turn back heads both in D and at landing, or the check proved nothing.
if [[ " $checks " == *" wrap "* ]]; then
  counts="$out/wrap_check_counts.txt"
  cat "${logs[@]}" | sed -n 's/^wrap_check: \([0-9]*\) heads checked in D, \([0-9]*\) turned back; \([0-9]*\) landings checked, \([0-9]*\) turned back; \([0-9]*\) mismatches$/\1 \2 \3 \4 \5/p' > "$counts"
  reported=$(wc -l < "$counts")
  read -r d_heads d_turned landings land_turned mismatches < <(awk '{for (k = 1; k <= 5; k++) sum[k] += $k}
    END {print sum[1] + 0, sum[2] + 0, sum[3] + 0, sum[4] + 0, sum[5] + 0}' "$counts")
  shown=$(cat "${logs[@]}" | grep -c "^wrap_check: mismatch" || true)
  echo "bench_variant: missing-link check reported by $reported of ${#logs[@]} runs"
  echo "bench_variant: $d_heads heads checked in D, $d_turned turned back; $landings landings checked, $land_turned turned back; $mismatches mismatches"
  read -r rose rose_missing fell_missing low_missing after_change < <(cat "${logs[@]}" \
    | sed -n 's/^wrap_check: edges: \([0-9]*\) heads in D as ENABLE rose, \([0-9]*\) of them onto a missing link; \([0-9]*\) onto a missing link as ENABLE fell, \([0-9]*\) with ENABLE low; \([0-9]*\) landings after a routing copy changed$/\1 \2 \3 \4 \5/p' \
    | awk '{for (k = 1; k <= 5; k++) sum[k] += $k} END {print sum[1] + 0, sum[2] + 0, sum[3] + 0, sum[4] + 0, sum[5] + 0}')
  echo "bench_variant: edges: $rose heads in D as ENABLE rose, $rose_missing of them onto a missing link; $fell_missing onto a missing link as ENABLE fell, $low_missing with ENABLE low; $after_change landings after a routing copy changed"

  # The run enable_edge must put heads onto a missing link at both edges of ENABLE
  if [ "$rose_missing" -eq 0 ] || [ "$fell_missing" -eq 0 ]; then
    echo "bench_variant: no head onto a missing link reached D as ENABLE rose or fell"
    status=1
  fi
  if [ "$reported" != "${#logs[@]}" ]; then
    echo "bench_variant: $(( ${#logs[@]} - reported )) runs ended without the missing-link check's count"
    status=1
  fi
  if [ "$mismatches" -ne 0 ] || [ "$shown" -ne 0 ]; then
    echo "bench_variant: the missing-link check reported mismatches:"
    cat "${logs[@]}" | grep -h "^wrap_check: mismatch" | head -10 | sed 's/^/  /' || true
    status=1
  fi
  if [ "$d_turned" -eq 0 ]; then
    echo "bench_variant: no head was turned back in D"
    status=1
  fi
  if [ "$land_turned" -eq 0 ]; then
    echo "bench_variant: no head was turned back at landing"
    status=1
  fi
fi

if [ "$status" = 0 ]; then
  echo "BENCH VARIANT PASS: $name"
else
  echo "BENCH VARIANT FAIL: $name, see $out/signoff.log and $out/signoff/bench"
  exit 1
fi
