#!/usr/bin/env bash
# make eco-released-bench must fail on a chip with the old rule and on one that sends counters
# below the threshold.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/eco_bench
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the package first, as in the Makefile
source_list() {
  echo "$1/zsr_pkg.sv"
  ls "$1"/*.sv | grep -v "/zsr_pkg.sv$"
}

# Runs the target on a copy of the sources; it must fail with the given message.
expect_failure() {
  local name=$1 sources=$2 message=$3
  if make -s eco-released-bench BUILD="$build" ECO_BENCH_DIR="$work/$name" \
    ECO_BENCH_SOURCES="$(source_list "$sources" | tr '\n' ' ')" > "$work/$name.log" 2>&1; then
    echo "eco-released-bench passed the $name sources"
    failed=$((failed + 1))
  elif grep -qE "$message" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "eco-released-bench failed on the $name sources, but not with: $message"
    tail -n 4 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

expect_failure released rtl "the released bench passed"

# The low nibble no longer takes part in the compare, so counters up to 15 below a threshold with
# equal upper nibbles become hits too.
mkdir -p "$work/low_nibble_dropped"
cp "$build"/eco/source/rtl/*.sv "$work/low_nibble_dropped/"
sed -i "s/counters\[k \* COUNTER_BITS +: 4\] >= threshold\[k \/ 4\]\[3:0\]/1'b1/" "$work/low_nibble_dropped/scanner.sv"
if cmp -s "$work/low_nibble_dropped/scanner.sv" "$build/eco/source/rtl/scanner.sv"; then
  echo "the low nibble compare was not found in the patched scanner"
  failed=$((failed + 1))
else
  expect_failure low_nibble_dropped "$work/low_nibble_dropped" "^(expected: )?RELEASED BENCH OTHER MISMATCH"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
