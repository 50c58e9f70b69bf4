#!/bin/sh
# Function constraints naming a port that does not exist

# Write a copy of the function mode constraints to the file given, with the broadcast pattern
# misspelt. The placement check must fail on the warning that the pattern matches nothing.
set -e
sed 's/get_ports {bcast_\*}/get_ports {bcats_*}/' constraints/torus_ingress_func.sdc > "$1"
grep -n bcats_ "$1"
