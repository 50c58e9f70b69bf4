#!/usr/bin/env bash
# Abstract comparison of revision 1.1
set -euo pipefail
views=${1:?usage: wrap_views_compare.sh VIEWS_DIR}
reference=${WRAP_COMPARE_DIR:?WRAP_COMPARE_DIR is not set}

# Compare each file byte for byte
status=0
for file in torus_ingress.lef torus_ingress_pins.txt; do
  for side in "$views" "$reference"; do
    [ -s "$side/$file" ] || { echo "WRAP VIEWS FAIL: $side/$file is missing or empty"; exit 1; }
  done
  if cmp -s "$views/$file" "$reference/$file"; then
    echo "wrap views: $file equal ($(wc -l < "$views/$file") lines, sha256 $(sha256sum < "$views/$file" | cut -c1-16))"
  else
    echo "WRAP VIEWS FAIL: $file differs from the 1.0625 GHz revision's"
    diff "$reference/$file" "$views/$file" | head -8 || true
    status=1
  fi
done
[ "$status" = 0 ] && echo "WRAP VIEWS PASS: abstract and pin order equal the 1.0625 GHz revision's"
exit $status
