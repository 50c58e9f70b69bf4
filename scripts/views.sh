#!/usr/bin/env bash
# Hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
variant=${VIEW_VARIANT:-base}
results=${VIEW_RESULTS:-build/flow/torus_ingress/$variant/results}
parasitics=${VIEW_PARASITICS:-build/signoff/$variant/parasitics}
out=${VIEW_OUT:-build/views/$variant}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
started=$(date +%s)
echo "views: $variant from $results"

# Check the inputs
for file in 6_final.odb 6_final.v 6_final.gds; do
  [ -f "$results/$file" ] || { echo "VIEWS FAIL: $results/$file not found"; exit 1; }
done

# Take the parasitics of the sign-off command's extraction
# The flow's own 6_final.spef stands in only where no sign-off run exists, since it lacks
# the via resistance that sign-off sets. Either way every corner takes the same source.
declare -A spef
if [ -f "$parasitics/SS.spef" ] && [ -f "$parasitics/TT.spef" ] && [ -f "$parasitics/FF.spef" ]; then
  spef_source="sign-off extraction, $parasitics"
  for corner in SS TT FF; do spef[$corner]=$parasitics/$corner.spef; done
elif [ -f "$results/6_final.spef" ]; then
  spef_source="flow extraction, $results/6_final.spef (no sign-off parasitics in $parasitics)"
  for corner in SS TT FF; do spef[$corner]=$results/6_final.spef; done
else
  echo "VIEWS FAIL: no SPEF in $parasitics or $results"
  exit 1
fi
echo "views: parasitics from the $spef_source"

# Start from an empty folder
rm -rf "$out"
mkdir -p "$out/work"

# Write the revision's period into the function constraints
# The source takes the period from CORE_PERIOD_PS, which the chip level does not set, so the
# copy handed over carries the number in place of that choice.
period=${CORE_PERIOD_PS:-969.697}
func_sdc=$out/torus_ingress_func.sdc
awk -v period="$period" '
  /^# The ECO revision sets CORE_PERIOD_PS/ { next }
  /^if \{\[info exists ::env\(CORE_PERIOD_PS\)\]\} \{$/ { skipping = 1; print "set core_period " period; next }
  skipping && /^\}$/ { skipping = 0; next }
  skipping { next }
  { print }
' constraints/torus_ingress_func.sdc > "$func_sdc"
if grep -q 'CORE_PERIOD_PS' "$func_sdc" || [ "$(grep -c '^set core_period ' "$func_sdc")" -ne 1 ]; then
  echo "VIEWS FAIL: the period choice of constraints/torus_ingress_func.sdc was not found in the form expected"
  exit 1
fi
echo "views: function constraints written with the clk_core period $period ps"

# Constraints for the timing models, without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the chip level
# would read hold from the block about 23 ps better than flat timing does. The copy leaves
# out the one set_driving_cell line and nothing else.
model_sdc=$out/work/func_model.sdc
grep -v '^set_driving_cell ' "$func_sdc" > "$model_sdc"
dropped=$(( $(wc -l < "$func_sdc") - $(wc -l < "$model_sdc") ))
[ "$dropped" -eq 1 ] || { echo "VIEWS FAIL: expected one set_driving_cell line in the func constraints, found $dropped"; exit 1; }

# Ask the flow for each corner's cell Liberty
declare -A libs
for corner in SS TT FF; do
  key=$(echo "$corner" | sed 's/SS/WC/; s/TT/TC/; s/FF/BC/')
  libs[$corner]=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/flow/backend.mk" print-${key}_NLDM_LIB_FILES \
    | sed -n "s/^${key}_NLDM_LIB_FILES: //p")
  [ -n "${libs[$corner]}" ] || { echo "VIEWS FAIL: no Liberty for $corner"; exit 1; }
  libs[$corner]="${libs[$corner]} $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
done

# Write the timing models, one session a corner
# The three sessions run side by side on one thread each, beside the abstract's session.
declare -A session
trap 'kill "${session[@]}" 2>/dev/null || true' EXIT
for corner in SS TT FF; do
  echo "views: $corner timing model started $(date +%T)"
  VIEW_DB=$results/6_final.odb VIEW_SPEF=${spef[$corner]} VIEW_SDC=$model_sdc \
    VIEW_LIBS="${libs[$corner]}" VIEW_MODEL=$out/torus_ingress_$corner.lib VIEW_CORNER=$corner \
    openroad -no_init -no_splash -threads 1 -exit scripts/views.tcl > "$out/work/$corner.log" 2>&1 &
  session[$corner]=$!
done

# Write the abstract and the pin order
echo "views: abstract and pin order started $(date +%T)"
VIEW_DB=$results/6_final.odb VIEW_LEF=$out/torus_ingress.lef VIEW_PINS=$out/torus_ingress_pins.txt \
  openroad -no_init -no_splash -threads 1 -exit scripts/views_abstract.tcl > "$out/work/abstract.log" 2>&1 \
  || { tail -5 "$out/work/abstract.log"; echo "VIEWS FAIL: abstract session"; exit 1; }
grep '^views: ' "$out/work/abstract.log"

# Wait for the corners
failed=""
for corner in SS TT FF; do
  if wait "${session[$corner]}" && grep -q "views: wrote the $corner timing model" "$out/work/$corner.log"; then
    grep '^views: \|^worst slack' "$out/work/$corner.log"
  else
    tail -5 "$out/work/$corner.log"
    failed="$failed $corner"
  fi
done
trap - EXIT
[ -z "$failed" ] || { echo "VIEWS FAIL: timing model sessions failed:$failed"; exit 1; }

# Copy the netlist, layout, parasitics and constraints
cp "$results/6_final.v" "$out/torus_ingress.v"
cp "$results/6_final.gds" "$out/torus_ingress.gds"
for corner in SS TT FF; do cp "${spef[$corner]}" "$out/torus_ingress_$corner.spef"; done
cp constraints/torus_ingress_shift.sdc "$out/"

# Record where the views came from
{
  echo "variant $variant"
  echo "results $results"
  echo "parasitics $spef_source"
  echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- constraints scripts || echo ' with local changes')"
  sed -n 's/^views: SS, clk_core period /clk_core period /p' "$out/work/SS.log"
  echo "written $(date '+%F %T')"
  (cd "$out" && sha256sum torus_ingress*)
} > "$out/manifest.txt"
ls -l "$out"
echo "VIEWS PASS: $out in $(( $(date +%s) - started )) s"
