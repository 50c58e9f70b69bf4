#!/usr/bin/env bash
# Agreement of the hand-off views
set -euo pipefail
cd "$(dirname "$0")/.."
views=${1:?usage: views_check.sh VIEWS_FOLDER WORK_FOLDER}
work=${2:?usage: views_check.sh VIEWS_FOLDER WORK_FOLDER}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
started=$(date +%s)
echo "views check: $views"

# Count a problem and go on
problems=0
complain() {
  echo "VIEWS CHECK FAIL: $1"
  problems=$((problems + 1))
}
rm -rf "$work"
mkdir -p "$work"

# Check that every view is there
for file in torus_ingress.gds torus_ingress.v torus_ingress.lef torus_ingress_pins.txt \
  torus_ingress_func.sdc torus_ingress_shift.sdc \
  torus_ingress_SS.lib torus_ingress_TT.lib torus_ingress_FF.lib \
  torus_ingress_SS.spef torus_ingress_TT.spef torus_ingress_FF.spef; do
  [ -s "$views/$file" ] || { echo "VIEWS CHECK FAIL: $views/$file not found or empty"; exit 1; }
done
[ -s "$views/manifest.txt" ] || { echo "VIEWS CHECK FAIL: $views/manifest.txt not found or empty"; exit 1; }

# Check the period of the function constraints against the manifest's
manifest_period=$(sed -n 's/^clk_core period \([0-9.]*\) ps$/\1/p' "$views/manifest.txt")
sdc_period=$(sed -n 's/^set core_period \([0-9.]*\)$/\1/p' "$views/torus_ingress_func.sdc")
if [ -z "$manifest_period" ]; then
  complain "the manifest gives no clk_core period"
elif grep -q 'CORE_PERIOD_PS' "$views/torus_ingress_func.sdc" || [ "$(grep -c '^set core_period ' "$views/torus_ingress_func.sdc")" -ne 1 ] \
  || [ -z "$sdc_period" ]; then
  complain "the function constraints do not set the period as one number"
elif ! awk -v a="$manifest_period" -v b="$sdc_period" 'BEGIN { exit !(a - b < 0.0005 && b - a < 0.0005) }'; then
  complain "the function constraints set the clk_core period to $sdc_period ps, the manifest gives $manifest_period ps"
else
  echo "views check: function constraints at the manifest's clk_core period, $sdc_period ps"
fi

# Read the abstract in OpenROAD
CHECK_TECH_LEF=$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef CHECK_LEF=$views/torus_ingress.lef \
  CHECK_OUT=$work/lef.tsv openroad -no_init -no_splash -threads 1 -exit scripts/views_check_lef.tcl > "$work/lef.log" 2>&1 \
  || { tail -5 "$work/lef.log"; echo "VIEWS CHECK FAIL: OpenROAD could not read the LEF"; exit 1; }
if grep -q '^\[\(ERROR\|WARNING\)' "$work/lef.log"; then
  grep -m5 '^\[\(ERROR\|WARNING\)' "$work/lef.log"
  complain "OpenROAD complained about the LEF"
fi
grep '^views check' "$work/lef.log" || true

# Read the timing models in OpenSTA
CHECK_LIBS="$views/torus_ingress_SS.lib $views/torus_ingress_TT.lib $views/torus_ingress_FF.lib" \
  CHECK_OUT=$work/liberty.tsv sta -no_init -no_splash -exit scripts/views_check_lib.tcl > "$work/liberty.log" 2>&1 \
  || { tail -5 "$work/liberty.log"; echo "VIEWS CHECK FAIL: OpenSTA could not read the Liberty models"; exit 1; }
if grep -qi '^\(warning\|error\)' "$work/liberty.log"; then
  grep -m5 -i '^\(warning\|error\)' "$work/liberty.log"
  complain "OpenSTA complained about the Liberty models"
fi
grep '^views check' "$work/liberty.log" || true

# Read the timing models in Yosys
for corner in SS TT FF; do
  yosys -q -l "$work/yosys_$corner.log" -p "read_liberty -lib $views/torus_ingress_$corner.lib; write_json $work/yosys_$corner.json" \
    > /dev/null 2>&1 || { tail -5 "$work/yosys_$corner.log"; echo "VIEWS CHECK FAIL: Yosys could not read the $corner Liberty"; exit 1; }
  echo "views check: Liberty $corner read by Yosys"
done

# Read the netlist, parasitics and constraints in OpenSTA
# The netlist links against the typical cells, and the filler, decap and tap cells, which
# have no Liberty, become black boxes (warning 198).
cell_libs=$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$PWD/flow/backend.mk" print-TC_NLDM_LIB_FILES \
  | sed -n 's/^TC_NLDM_LIB_FILES: //p')
[ -n "$cell_libs" ] || { echo "VIEWS CHECK FAIL: no typical Liberty from the flow"; exit 1; }
CHECK_LIBS="$cell_libs $flow_home/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" CHECK_NETLIST=$views/torus_ingress.v \
  CHECK_SPEFS="$views/torus_ingress_SS.spef $views/torus_ingress_TT.spef $views/torus_ingress_FF.spef" \
  CHECK_SDCS="$views/torus_ingress_func.sdc $views/torus_ingress_shift.sdc" CHECK_OUT=$work/netlist.tsv \
  sta -no_init -no_splash -exit scripts/views_check_netlist.tcl > "$work/netlist.log" 2>&1 \
  || { tail -5 "$work/netlist.log"; echo "VIEWS CHECK FAIL: OpenSTA could not read the netlist, SPEF or SDC"; exit 1; }
grep '^views check' "$work/netlist.log" || true
complaints=$(grep -i '^\(warning\|error\)' "$work/netlist.log" \
  | grep -v '^Warning 1212:\|^Warning 198: .* module \(FILLER\|DECAP\|TAPCELL\)' || true)
if [ -n "$complaints" ]; then
  head -5 <<< "$complaints"
  complain "OpenSTA complained about the netlist, SPEF or SDC"
fi
if grep -q '^views check: .*spef, [1-9][0-9]* drivers with loads' "$work/netlist.log"; then
  complain "a SPEF leaves loaded nets of the netlist without parasitics"
fi

# Take the floorplan's pin order
echo 'source flow/pin_order.tcl
foreach row $pin_order { foreach pin [lindex $row 2] { puts "[lindex $row 0] $pin" } }' | tclsh > "$work/floorplan_order.txt" \
  || { echo "VIEWS CHECK FAIL: flow/pin_order.tcl could not be read"; exit 1; }

# Compare the views
"$python" scripts/views_check.py "$views" "$work" "$flow_home/platforms/asap7/KLayout/asap7.lyt" \
  || complain "the views disagree"

echo "views check: done in $(( $(date +%s) - started )) s"
if [ "$problems" -gt 0 ]; then
  echo "VIEWS CHECK FAIL: $views, failed checks: $problems"
  exit 1
fi
echo "VIEWS CHECK PASS: $views"
