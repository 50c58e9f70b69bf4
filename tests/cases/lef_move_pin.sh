#!/usr/bin/env bash
# Move the first pin rectangle of an abstract by one M4 track
set -euo pipefail
lef=${1:?usage: lef_move_pin.sh LEF}
python3 - "$lef" <<'PY'
import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"(\n\s*PIN (?!VDD|VSS)\S+.*?RECT\s+)([-\d.]+)(\s+)([-\d.]+)(\s+)([-\d.]+)(\s+)([-\d.]+)", text, re.S)
if not match:
    sys.exit("lef_move_pin: no signal pin rectangle")
moved = match.group(1) + match.group(2) + match.group(3) + f"{float(match.group(4)) + 0.048:.3f}" + match.group(5) \
    + match.group(6) + match.group(7) + f"{float(match.group(8)) + 0.048:.3f}"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print("lef_move_pin: moved one rectangle of", match.group(1).split()[1], "by 0.048 um")
PY
