#!/bin/sh
# Model check run
#
# usage: check.sh MODEL NAME EXPECT [CONST=VALUE ...]
#   EXPECT is "pass", or the text of the error that the run must report.

set -u

model=$1
name=$2
expect=$3
shift 3

out=build/model
timeout_seconds=300
mkdir -p "$out"

# apply constant overrides to a copy
cp "$model" "$out/$name.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant : [0-9]*;" "$out/$name.m"; then
        echo "model $name: FAIL, no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$out/$name.m"
done

# generate and compile the verifier
echo "model $name: generating${*:+ with $*}"
rumur --threads 2 --pack-state off --deadlock-detection stuttering \
    --output "$out/$name.c" "$out/$name.m" || { echo "model $name: FAIL, rumur"; exit 1; }
gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    || { echo "model $name: FAIL, gcc"; exit 1; }

# run with the time limit
echo "model $name: checking"
start=$(date +%s)
timeout "$timeout_seconds" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, time-out after $timeout_seconds s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
        echo "model $name: PASS, $states, $seconds s"
        exit 0
    fi
    echo "model $name: FAIL, see $out/$name.log"
    grep -A2 "error trace for the error" "$out/$name.log"
    exit 1
fi

# a planted fault must be caught with its own error
caught=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
if [ "$status" -ne 0 ] && printf '%s\n' "$caught" | grep -q "$expect"; then
    echo "model $name: PASS, fault caught ($caught), $states, $seconds s"
    exit 0
fi
echo "model $name: FAIL, fault not caught as \"$expect\", see $out/$name.log"
exit 1
