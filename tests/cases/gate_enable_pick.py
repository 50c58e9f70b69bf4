"""Staging gate opened by the pick"""
import re
import sys

source, output = sys.argv[1:3]
gate = r"\g_slice[0].u_slice.g_vc[0].g_entry[0].u_gate.u_icg"
copy = r"\g_slice[0].u_slice.pop_q[0]"

with open(source) as handle:
    text = handle.read()

# Find the net that loads the slice's copy of the pick
# Its driver is the column's pick for VC 0, one cycle before the copy.
flops = re.findall(re.escape(copy) + r"\S*\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\)", text)
if len(flops) != 1:
    sys.exit(f"gate_enable_pick: {len(flops)} flops named {copy}")
pick_net = flops[0].strip()

# Open the gate from it
# This is the gate that the RTL opens from pop_q[0], so the damaged netlist gates slice 0's
# staging entry on the pick in the same cycle.
pattern = re.compile(r"(ICGx\w+\s+" + re.escape(gate) + r"\s*\([^;]*?\.ENA\()([^)]*)(\))", re.S)
damaged, count = pattern.subn(lambda match: match.group(1) + pick_net + match.group(3), text)
if count != 1:
    sys.exit(f"gate_enable_pick: {count} gates named {gate}")

with open(output, "w") as handle:
    handle.write(damaged)
print(f"gate_enable_pick: {gate[1:]} enabled from {pick_net} (D of {copy[1:]})")
