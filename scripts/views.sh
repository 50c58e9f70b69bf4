#!/usr/bin/env bash
# Hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
results=${RESULTS:-build/flow/torus_ingress/base/results}
out=${VIEW_OUT:-build/views}
mkdir -p "$out"

# Check the inputs
for file in 6_final.odb 6_final.spef 6_final.v 6_final.gds; do
  [ -f "$results/$file" ] || { echo "VIEWS FAIL: $results/$file not found"; exit 1; }
done

# Constraints for the views, without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the chip level
# would read hold from the block about 23 ps better than flat timing does. The copy leaves
# out the one set_driving_cell line and nothing else.
view_sdc=$out/torus_ingress_views.sdc
grep -v '^set_driving_cell ' constraints/torus_ingress_func.sdc > "$view_sdc"
dropped=$(( $(wc -l < constraints/torus_ingress_func.sdc) - $(wc -l < "$view_sdc") ))
[ "$dropped" -eq 1 ] || { echo "VIEWS FAIL: expected one set_driving_cell line in the func constraints, found $dropped"; exit 1; }

# Write the timing model of each corner in a session of its own
for corner in slow fast typ; do
  key=$(echo "$corner" | sed 's/slow/WC/; s/fast/BC/; s/typ/TC/')
  libs=$(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/backend.mk" print-${key}_NLDM_LIB_FILES \
    | sed -n "s/^${key}_NLDM_LIB_FILES: //p")
  [ -n "$libs" ] || { echo "VIEWS FAIL: no Liberty for $corner"; exit 1; }
  libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
  echo "views: $corner"
  VIEW_DB=$results/6_final.odb VIEW_SPEF=$results/6_final.spef VIEW_SDC=$view_sdc \
    VIEW_LIBS="$libs" VIEW_OUT=$out VIEW_CORNER=$corner \
    openroad -no_init -no_splash -exit scripts/views.tcl > "$out/$corner.log" 2>&1 \
    || { tail -5 "$out/$corner.log"; echo "VIEWS FAIL: $corner session"; exit 1; }
  grep -q "views: wrote the $corner views" "$out/$corner.log" || { echo "VIEWS FAIL: $corner wrote nothing"; exit 1; }
done

# Copy the netlist, parasitics, layout and constraints
cp "$results/6_final.v" "$out/torus_ingress.v"
cp "$results/6_final.spef" "$out/torus_ingress.spef"
cp "$results/6_final.gds" "$out/torus_ingress.gds"
cp constraints/torus_ingress_func.sdc constraints/torus_ingress_shift.sdc "$out/"
ls -l "$out"
echo "VIEWS PASS: $out"
