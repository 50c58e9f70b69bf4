#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_names=""

# Count one finished step
count() {
  local name="$1" status="$2"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed $(date +%T)"
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
    echo "ci: $name FAILED $(date +%T), last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Run one step in the foreground
step() {
  local name="$1"
  shift
  echo "ci: $name started $(date +%T)"
  "$@" > "build/ci/$name.log" 2>&1
  count "$name" $?
}

# Start the function checks of both RTLs beside the flow
# Revision 1.1 is the released RTL with eco/wrap.patch applied to a copy.
echo "ci: function started $(date +%T)"
make function > build/ci/function.log 2>&1 &
function_pid=$!
echo "ci: function-wrap started $(date +%T)"
make function-wrap > build/ci/function-wrap.log 2>&1 &
function_wrap_pid=$!

step xcheck make xcheck
step xcheck-fault make xcheck-fault
step lane-check-fault make lane-check-fault
step place make ci-place
step floorplan-check make check-floorplan FLOW_VARIANT=ci PLACED_DB=build/flow/torus_ingress/ci/results/3_3_place_gp.odb
step early make early FLOW_VARIANT=ci

wait "$function_pid"
count function $?
wait "$function_wrap_pid"
count function-wrap $?

[ "$failed" = 0 ] || echo "ci: failed steps:$failed_names"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
