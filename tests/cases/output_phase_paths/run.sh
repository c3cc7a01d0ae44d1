#!/usr/bin/env bash
# The output phase check passes the present netlist and fails each planted fault, and the previous
# release's netlist when one is given ("-" leaves that case out, the core_clear fault stands for it).
set -euo pipefail
netlist=$1
previous=$2
work=$3
mkdir -p "$work"
passed=0
failed=0

check() {
  PHASE_NETLIST=$1 openroad -no_init -exit scripts/output_phase_paths.tcl > "$2" 2>&1
}

expect_pass() {
  if check "$1" "$work/$2.log" && [ "$(tail -n 1 "$work/$2.log")" = PASS ]; then
    passed=$((passed + 1))
  else
    echo "output phase check did not pass $2:"
    grep -E "^(FAIL|Error)" "$work/$2.log" | head -n 5 || tail -n 3 "$work/$2.log"
    failed=$((failed + 1))
  fi
}

# The pattern is the FAIL line that the fault must give.
expect_fail() {
  if check "$1" "$work/$2.log"; then
    echo "output phase check passed $2"
    failed=$((failed + 1))
  elif grep -qE "$3" "$work/$2.log"; then
    passed=$((passed + 1))
  else
    echo "output phase check failed $2, but not for the planted fault:"
    grep -E "^(FAIL|Error)" "$work/$2.log" | head -n 5 || tail -n 3 "$work/$2.log"
    failed=$((failed + 1))
  fi
}

plant() {
  GOOD_NETLIST=$netlist PHASE_CASE=$1 BAD_NETLIST=$work/$1.v \
    openroad -no_init -exit tests/cases/output_phase_paths/plant.tcl > "$work/$1_plant.log" 2>&1
}

expect_pass "$netlist" present
if [ "$previous" = - ]; then
  echo "previous release's netlist not given, its case is left out"
else
  expect_fail "$previous" previous '^FAIL u_core/(u_core_reset_sync/|u_config_bank/core_reset_request)'
fi

for case in flat renamed core_clear chip_reset_gate lost_register tied; do
  plant $case
done
expect_pass "$work/flat.v" flat
expect_pass "$work/renamed.v" renamed
expect_fail "$work/core_clear.v" core_clear '^FAIL u_core/u_core_reset_sync/synced.* -> out_data\[5\] through'
expect_fail "$work/chip_reset_gate.v" chip_reset_gate '^FAIL u_core/u_chip_reset_sync/synced.* -> out_data\[9\] through planted_reset_gate/B'
expect_fail "$work/lost_register.v" lost_register '^FAIL out_data\[12\]: no output register flop'
expect_fail "$work/tied.v" tied '^FAIL no core_clk path to the host pins'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
