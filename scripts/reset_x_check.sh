#!/usr/bin/env bash
# Four-state reset check in Icarus
# Usage: scripts/reset_x_check.sh [RTL_DIR]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out=build/xcheck
mkdir -p "$out"

# Take the kit's cell models where they lie
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
[ -f "$cells" ] || { echo "XCHECK FAIL: cell models not found at $cells"; exit 1; }
files=$(python3 -c 'import json,sys; print(" ".join(sys.argv[1] + "/" + f.split("/",1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

echo "xcheck: compiling $rtl_dir with Icarus"
iverilog -g2012 -o "$out/sim" -s reset_x_tb -DFUNCTIONAL tests/reset_x_tb.sv models/fakeregfile_128x64.v "$cells" $files > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

echo "xcheck: simulating"
timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | grep -E "XCHECK" | head -20
grep -q "^XCHECK PASS" "$out/sim.log"
