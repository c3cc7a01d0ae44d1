#!/usr/bin/env bash
# The frame restart runs of the metal ECO's bench pass on its sources, fail on the base's for the
# revision and the frame numbers, and pass there when told to expect revision 0. The CONT run must
# notice when its restart misses the gap between the page's frames.
set -euo pipefail
build=${1:-build}
simulator=$2
cell_models=$3
work=$build/check_tests/metal_restart
rm -rf "$work"
mkdir -p "$work"
tb=$build/metal/source/tb
runs="restart_plain restart_twice restart_link_reset restart_core_reset restart_mid_frame restart_cont restart_burst restart_overrun"
passed=0
failed=0

# the package first, as in the Makefile
source_list() {
  echo "$1/zsr_pkg.sv"
  ls "$1"/*.sv | grep -v "/zsr_pkg.sv$"
}

simulate() {
  local name=$1 sources=$2 run=$3
  shift 3
  # shellcheck disable=SC2086
  $simulator $(source_list "$sources") "$tb/zsr_model_pkg.sv" "$tb/zsr_chip_tb.sv" $cell_models +test="$run" "$@" \
    > "$work/$name.log" 2>&1 || true
}

# Every pattern must match a line of the log.
expect() {
  local name=$1
  shift
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$work/$name.log"; then
      echo "$name: no line matches: $pattern"
      grep -E "^BENCH" "$work/$name.log" | tail -n 3
      failed=$((failed + 1))
      return
    fi
  done
  passed=$((passed + 1))
}

for run in $runs; do
  simulate "metal_$run" "$build/metal/source/rtl" "$run"
  expect "metal_$run" "^BENCH PASS"

  simulate "base_$run" "$build/spare/source/rtl" "$run"
  expect "base_$run" "^BENCH FAIL [0-9]+ errors" "^BENCH FAIL frame header word 2 is 0...: revision 0, expected revision 1"
  # After a core reset both chips count from 0, so only the revision tells them apart there.
  if [ "$run" != restart_core_reset ]; then
    expect "base_$run" "^BENCH FAIL .* word 0 is [0-9a-f]{4}, expected" "^BENCH FAIL .*: frame numbers .*, expected"
  fi

  simulate "base_revision_0_$run" "$build/spare/source/rtl" "$run" +revision=0
  expect "base_revision_0_$run" "^BENCH PASS"
done

# The output ignores host_ready, so the page's second frame leaves before the restart arrives.
mkdir -p "$work/host_ready_ignored"
cp "$build"/metal/source/rtl/*.sv "$work/host_ready_ignored/"
sed -i "s/assign consume = out_phase && host_ready && next_valid;/assign consume = out_phase \&\& next_valid;/" \
  "$work/host_ready_ignored/run_length_coder.sv"
if cmp -s "$work/host_ready_ignored/run_length_coder.sv" "$build/metal/source/rtl/run_length_coder.sv"; then
  echo "the host_ready term was not found in the coder"
  failed=$((failed + 1))
else
  simulate host_ready_ignored "$work/host_ready_ignored" restart_cont
  expect host_ready_ignored "^BENCH FAIL the restart and the next frame start did not arrive between the frames of the CONT page"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
