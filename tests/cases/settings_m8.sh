#!/bin/sh
# Flow settings naming M8

# Copy the flow settings into the folder given and raise the top routing layer to M8.
# The floorplan check must fail on that setting.
set -e
out="$1"
mkdir -p "$out"
cp flow/*.mk "$out"/
sed -i 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' "$out/config.mk"
grep -n MAX_ROUTING_LAYER "$out/config.mk"
