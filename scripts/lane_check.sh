#!/usr/bin/env bash
# Lanes of a sign-off run that did not finish
# Each lane of scripts/signoff.sh writes OUT/lane_NAME.done as its last command. A lane that
# was stopped or crashed leaves none, and none of its steps may have run, so the step list
# alone would not show it. Usage: lane_check.sh OUT FAILED_FILE NAME...; every lane without
# its marker is appended to FAILED_FILE as lane-NAME, and the script exits 1 if any is.
set -uo pipefail
[ $# -ge 3 ] || { echo "LANE CHECK FAIL: usage: lane_check.sh OUT FAILED_FILE NAME..."; exit 2; }
out=$1
failed=$2
shift 2
[ -d "$out" ] || { echo "LANE CHECK FAIL: no folder $out"; exit 2; }
missing=0
for name in "$@"; do
  if [ -f "$out/lane_$name.done" ]; then
    echo "lane check: $name finished"
  else
    echo "LANE CHECK FAIL: lane $name did not finish"
    echo "lane-$name" >> "$failed"
    missing=1
  fi
done
exit $missing
