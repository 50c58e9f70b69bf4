#!/usr/bin/env bash
# Hand-off views with one view damaged

# Usage: views_damage.sh CASE VIEWS_FOLDER OUTPUT_FOLDER
# Link every view of VIEWS_FOLDER into OUTPUT_FOLDER and replace one with a damaged copy.
# arc: the FF timing model loses the hold arc of link_flit_data[5], which SS and TT keep.
# pin: the abstract LEF loses the pin axi_rready, which every other view has.
# period: the function constraints set a clk_core period of 1000 ps, which the manifest does not give.
# scripts/views_check.sh must fail on either.
set -euo pipefail
case_name=$1
views=$(realpath "$2")
out=$3
rm -rf "$out"
mkdir -p "$out"
for file in "$views"/torus_ingress* "$views"/manifest.txt; do ln -s "$file" "$out/"; done

case $case_name in
  arc)
    damaged=torus_ingress_FF.lib
    rm "$out/$damaged"
    awk '
      /^ *pin\("link_flit_data\[5\]"\)/ { inside = 1 }
      inside && /^      timing\(\) \{/ { held = $0 "\n"; holding = 1; next }
      holding { held = held $0 "\n" }
      holding && /^      \}/ { holding = 0; if (held !~ /hold_rising/) printf "%s", held; else inside = 0; next }
      holding { next }
      { print }
    ' "$views/$damaged" > "$out/$damaged"
    ;;
  pin)
    damaged=torus_ingress.lef
    rm "$out/$damaged"
    sed '/^  PIN axi_rready$/,/^  END axi_rready$/d' "$views/$damaged" > "$out/$damaged"
    ;;
  period)
    damaged=torus_ingress_func.sdc
    rm "$out/$damaged"
    sed 's/^set core_period .*/set core_period 1000.000/' "$views/$damaged" > "$out/$damaged"
    ;;
  *)
    echo "views_damage: unknown case $case_name (arc, pin or period)"
    exit 1
    ;;
esac

# Check that the damage took
! cmp -s "$views/$damaged" "$out/$damaged" || { echo "views_damage: $damaged came out unchanged"; exit 1; }
removed=$(( $(wc -l < "$views/$damaged") - $(wc -l < "$out/$damaged") ))
echo "views_damage: $case_name, $damaged changed in $out ($removed lines taken out)"
