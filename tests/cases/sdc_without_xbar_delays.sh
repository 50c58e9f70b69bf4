#!/bin/sh
# Function constraints without the crossbar output delays

# Write a copy of the function mode constraints to the file given, with the xbar_* output
# delays left out. The placement check must fail on the unconstrained outputs.
set -e
grep -v 'xbar_outputs$' constraints/torus_ingress_func.sdc > "$1"
grep -c xbar_outputs "$1" || true
