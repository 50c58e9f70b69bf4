#!/usr/bin/env bash
# Gate-level reset simulation
# Usage: scripts/gate_reset_sim.sh NETLIST [OUT_DIR]
#   NETLIST  Verilog netlist of the block, or a database to write one from
#   OUT_DIR  work folder, build/checks/gate_sim by default
set -euo pipefail

fail() { echo "GATE SIM FAIL: $*"; exit 1; }

[ $# -ge 1 ] || { sed -n '3,5p' "$0"; exit 2; }
netlist_input=$(realpath -ms "$1")
out=$(realpath -ms "${2:-$(dirname "$0")/../build/checks/gate_sim}")
cd "$(dirname "$0")/.."
FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# Check the inputs and tools
[ -f "$netlist_input" ] || fail "netlist $netlist_input not found"
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
cell_models=$(ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v 2>/dev/null) || true
[ -n "$cell_models" ] || fail "no cell models in $cell_dir"
mkdir -p "$out"
rm -f "$out"/{netlist.v,netlist_mapped.v,cell_wrappers.v,compile.log,sim,sim.log,write_netlist.tcl,write_netlist.log}

# Write the netlist from a database
if [[ "$netlist_input" == *.v ]]; then
  netlist="$netlist_input"
else
  command -v openroad >/dev/null || fail "openroad is not installed"
  netlist="$out/netlist.v"
  echo "gate: writing $netlist from $netlist_input"
  echo 'read_db $::env(GATE_DATABASE); write_verilog $::env(GATE_NETLIST)' > "$out/write_netlist.tcl"
  GATE_DATABASE="$netlist_input" GATE_NETLIST="$netlist" \
    openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -20 "$out/write_netlist.log"; fail "write_verilog"; }
fi
echo "gate: netlist $netlist"

# Map the cells onto the kit's models
# The kit models only the RVT cells, and the L and SL cells have the same function, so every
# cell is renamed to its RVT twin. Each flop gets a wrapper with 20 ps from clock to output,
# because the clock gates and tree buffers add delta cycles to the clock, and without the delay
# a late-clocked flop could capture the new value of an early-clocked one. The kit's flop
# primitives start unknown, which is the state this check needs.
echo "gate: mapping cells onto the RVT models"
python3 - "$netlist" "$out" $cell_models <<'EOF'
import re
import sys

netlist_path, out = sys.argv[1:3]
model_paths = sys.argv[3:]

# Read the ports and directions of each kit model
models = {}
for path in model_paths:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        models[name] = [(port.strip(), directions[port.strip()]) for port in ports.split(",") if port.strip()]

netlist = open(netlist_path).read()
cell_pattern = re.compile(r"^(\s+)(\w+)_ASAP7_75t_(L|R|SL)(\s)", re.M)
used = sorted(set(base for _, base, _, _ in cell_pattern.findall(netlist)))
if not used:
    print("GATE SIM FAIL: no ASAP7 cells in the netlist")
    sys.exit(1)

def is_flop(base):
    return re.match(r"(SDF|DFF|DHL|DLL)", base) is not None

# Give physical cells without a model empty modules
physical = [base for base in used if re.match(r"(TAPCELL|FILLER|DECAP)", base) and f"{base}_ASAP7_75t_R" not in models]
missing = [base for base in used if f"{base}_ASAP7_75t_R" not in models and base not in physical]
if missing:
    print("GATE SIM FAIL: no kit model for " + " ".join(missing))
    sys.exit(1)

# Wrap the flops
wrappers = ["`timescale 1ns/1ps"]
for base in physical:
    wrappers.append(f"module {base}_ASAP7_75t_R;\nendmodule")
for base in used:
    if not is_flop(base):
        continue
    ports = models[f"{base}_ASAP7_75t_R"]
    lines = [f"module gate_{base} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = []
    for port, direction in ports:
        if direction == "output":
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #0.02 {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R kit_model ({', '.join(connections)});")
    lines.append("endmodule")
    wrappers.append("\n".join(lines))
open(f"{out}/cell_wrappers.v", "w").write("\n\n".join(wrappers) + "\n")

# Rename the cells
counts = {"flops": 0, "cells": 0}
def rename(match):
    indent, base, flavour, space = match.groups()
    counts["cells"] += 1
    if is_flop(base):
        counts["flops"] += 1
        return f"{indent}gate_{base}{space}"
    return f"{indent}{base}_ASAP7_75t_R{space}"
open(f"{out}/netlist_mapped.v", "w").write(cell_pattern.sub(rename, netlist))
print(f"gate: {counts['cells']} cells of {len(used)} types, {counts['flops']} of them flops")
EOF

# Compile the bench and the netlist
# The kit's specify blocks draw "sorry: ifnone" notes from Icarus, which ignores them, since
# the run has no timing annotation.
echo "gate: compiling with Icarus"
iverilog -g2012 -o "$out/sim" -s gate_reset_tb tests/gate_reset_tb.sv "$out/netlist_mapped.v" \
  "$out/cell_wrappers.v" models/fakeregfile_128x64.v $cell_models > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | tail -20; fail "compile"; }

# Simulate from unknown flops
echo "gate: simulating"
status=0
timeout 1800 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(gate|GATE)" "$out/sim.log" || true
[ "$status" = 0 ] || fail "simulator exited with $status, see $out/sim.log"
verdict=$(grep -E "^GATE (PASS|FAIL)" "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict, see $out/sim.log"

# Report the verdict
if [[ "$verdict" == "GATE PASS"* ]]; then
  echo "GATE SIM PASS: ${verdict#GATE PASS: }"
else
  echo "GATE SIM FAIL: ${verdict#GATE FAIL: }"
  exit 1
fi
