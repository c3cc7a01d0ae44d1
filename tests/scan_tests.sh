#!/usr/bin/env bash
# Each scan check must fail on a layout that breaks what it checks.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/scan
mkdir -p "$work"
good_def=$build/layout/3_place.def
passed=0
failed=0

# Runs a check on a bad input: it must fail, with the planted fault in its output.
expect_failure() {
  local name=$1 fault=$2
  shift 2
  if make --no-print-directory "$@" BUILD="$build" SCAN_CHECK_DIR="$work/$name" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -qE "$fault" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "$name: the check failed, but not for the planted fault:"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

GOOD_DEF=$good_def BAD_DEF=$work/scan_unbalanced.def \
  openroad -exit -no_init tests/cases/scan_unbalanced.tcl > "$work/scan_unbalanced_case.log" 2>&1
expect_failure scan_unbalanced "^FAIL group on .*group1_enable " \
  scan-groups SCAN_DEF="$work/scan_unbalanced.def"

GOOD_DEF=$good_def BAD_DEF=$work/scan_broken.def BAD_NETLIST=$work/scan_broken.v \
  openroad -exit -no_init tests/cases/scan_broken.tcl > "$work/scan_broken_case.log" 2>&1
expect_failure scan_broken "^chain  6 group 1 length [0-9]+: +[0-9]+ bits compared, [1-9][0-9]* wrong" \
  scan-shift SCAN_NETLIST="$work/scan_broken.v"

# Runs the floorplan check's chain part on a bad input, with a spare list or none.
expect_chain_failure() {
  local name=$1 fault=$2 def=$3 spares=$4
  if CHECK_DEF=$def CHECK_CHAINS=1 CHECK_SPARES=$spares \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1; then
    echo "$name: the floorplan check passed a bad input"
    failed=$((failed + 1))
  elif grep -qE "$fault" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "$name: the floorplan check failed, but not for the planted fault:"
    grep "^FAIL" "$work/$name.log" || true
    failed=$((failed + 1))
  fi
}

expect_chain_failure scan_broken_chains "^FAIL scan_chains" "$work/scan_broken.def" ""

GOOD_DEF=$good_def BAD_NETLIST=$work/reset_unknown.v \
  openroad -exit -no_init tests/cases/reset_unknown.tcl > "$work/reset_unknown_case.log" 2>&1
expect_failure reset_unknown "out_clk unknown [1-9]" \
  reset-check SCAN_NETLIST="$work/reset_unknown.v"

# Spare flops: three unused ones in two clusters, and a copy with spare_c01_flop_0 in a chain
spares=$work/spare_cases
GOOD_DEF=$good_def CASE_DIR=$spares \
  openroad -exit -no_init tests/cases/spare_flops.tcl > "$work/spare_flops_case.log" 2>&1
awk -F '\t' 'NR > 1 && $2 ~ /^sg13g2_sdf/ && $1 != "spare_c00_flop_1" { print $1 }' "$spares/spares.tsv" \
  > "$work/spare_left_out.txt"
expect_failure spare_left_out "^FAIL scan flop spare_c00_flop_1 is on no scan chain and left out of the spare list" \
  scan-groups SCAN_DEF="$spares/spare_unused.def" SCAN_SPARES="$work/spare_left_out.txt"
expect_chain_failure spare_left_out_chains "^FAIL spare_list +spare_c00_flop_1 is on no scan chain and left out" \
  "$spares/spare_unused.def" "$work/spare_left_out.txt"

# The table alone lists the stitched spare as unused too.
expect_failure spare_counted_twice "^FAIL spare flop spare_c01_flop_0 is on a scan chain and in the spare list, counted twice" \
  scan-groups SCAN_DEF="$spares/spare_used.def" SCAN_SPARE_TABLE="$spares/spares.tsv"
expect_chain_failure spare_counted_twice_chains "^FAIL spare_list +spare_c01_flop_0 is listed, but on the chain to out_data\[[0-9]+\], counted twice" \
  "$spares/spare_used.def" "$work/spare_counted_twice/spare_flops.txt"
expect_failure spare_half_stitched "^FAIL spare flop spare_c01_flop_0 is on a scan chain and in the spare list, counted twice" \
  scan-groups SCAN_DEF="$spares/spare_half.def" SCAN_SPARE_TABLE="$spares/spares.tsv"

{ cat "$work/spare_left_out.txt"; echo spare_c00_flop_1; echo spare_c09_flop_0; } > "$work/spare_missing.txt"
expect_failure spare_missing "^FAIL spare list names spare_c09_flop_0, which is not in the layout" \
  scan-groups SCAN_DEF="$spares/spare_unused.def" SCAN_SPARES="$work/spare_missing.txt"
expect_chain_failure spare_missing_chains "^FAIL spare_list +spare_c09_flop_0 is listed, but not in the layout" \
  "$spares/spare_unused.def" "$work/spare_missing.txt"

{ cat "$work/spare_left_out.txt"; echo spare_c00_flop_1; echo spare_c00_tielo_0; } > "$work/spare_no_flop.txt"
expect_failure spare_no_flop "^FAIL spare list names spare_c00_tielo_0, a sg13g2_tielo and no scan flop" \
  scan-groups SCAN_DEF="$spares/spare_unused.def" SCAN_SPARES="$work/spare_no_flop.txt"
expect_chain_failure spare_no_flop_chains "^FAIL spare_list +spare_c00_tielo_0 is listed, but a sg13g2_tielo" \
  "$spares/spare_unused.def" "$work/spare_no_flop.txt"

# Both checks pass the base's placed layout with its table, or the planted copy with the stitched
# spare while there is no base. The stitched spare counts in its group, so the planted copy holds
# the release's flops and one more.
base_def=$build/spare/layout/3_place.def
base_table=$build/spare/layout/spares.tsv
if [ -f "$base_def" ] && [ -f "$base_table" ]; then
  spare_def=$base_def
  spare_lists=(SCAN_SPARE_TABLE="$base_table")
  counted="[0-9]+"
else
  spare_def=$spares/spare_used.def
  spare_lists=(SCAN_SPARE_TABLE="$spares/spares.tsv" SCAN_SPARE_EDITS="$spares/edits.tsv")
  release_flops=$(CHECK_DEF=$good_def openroad -exit -no_init scripts/check_scan_groups.tcl |
    sed -n 's/^\([0-9]*\) scan flops, .*/\1/p')
  counted=$((release_flops + 1))
fi
check=$work/spare_layout
if make --no-print-directory scan-groups BUILD="$build" SCAN_CHECK_DIR="$check" SCAN_DEF="$spare_def" \
  "${spare_lists[@]}" > "$check.log" 2>&1 &&
  grep -q "^unused spare flops: $(wc -l < "$check/spare_flops.txt"): " "$check/groups.log" &&
  grep -qE "^$counted scan flops, " "$check/groups.log"; then
  passed=$((passed + 1))
else
  echo "spare_layout: the scan group check failed $spare_def with its spare list, or counted other than $counted flops:"
  grep -E "^FAIL|unused spare|scan flops" "$check/groups.log" || tail -n 5 "$check.log"
  failed=$((failed + 1))
fi
CHECK_DEF=$spare_def CHECK_CHAINS=1 CHECK_SPARES=$check/spare_flops.txt \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$check/floorplan.log" 2>&1 || true
if grep -q "^PASS scan_chains .* [0-9]* unused spare flops off them" "$check/floorplan.log" &&
   ! grep -qE "^FAIL (scan_chain|spare_list)" "$check/floorplan.log"; then
  passed=$((passed + 1))
else
  echo "spare_layout_chains: the chain part of the floorplan check failed $spare_def with its spare list:"
  grep -E "^FAIL|scan_chains" "$check/floorplan.log" || tail -n 5 "$check/floorplan.log"
  failed=$((failed + 1))
fi

# The description leaves the unused spares out and traces the stitched one as a chain member,
# which then shifts like its neighbours.
traced=1
for layout in spare_unused spare_used; do
  rm -rf "$work/${layout}_chains"
  mkdir -p "$work/${layout}_chains"
  ZSR_CHAIN_DB=$spares/$layout.odb ZSR_HANDOFF=$work/${layout}_chains \
    openroad -exit -no_init flow/scan_chains.tcl > "$work/${layout}_chains.log" 2>&1 || traced=0
done
chain_flops() {
  awk 'NF == 6 && $1 ~ /^[0-9]+$/ { sum += $5 } END { print sum + 0 }' "$1" 2>/dev/null || echo 0
}
unused_length=$(chain_flops "$work/spare_unused_chains/scan_chains.txt")
used_length=$(chain_flops "$work/spare_used_chains/scan_chains.txt")
if [ "$traced" -eq 1 ] && [ "$unused_length" -gt 0 ] && ! grep -qE "^ +[0-9]+ spare_" "$work/spare_unused_chains/scan_chains.txt" &&
   [ "$(grep -cE "^ +[0-9]+ spare_c01_flop_0$" "$work/spare_used_chains/scan_chains.txt")" -eq 1 ] &&
   [ "$used_length" -eq $((unused_length + 1)) ] &&
   make --no-print-directory scan-shift BUILD="$build" SCAN_CHECK_DIR="$work/spare_used_chains" \
     SCAN_CHAIN_DB="$spares/spare_used.odb" SCAN_NETLIST="$spares/spare_used.v" > "$work/spare_used_shift.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "spare_chains: the description or the shift of the planted spare layouts is wrong:"
  tail -q -n 2 "$work/spare_unused_chains.log" "$work/spare_used_chains.log"
  echo "$unused_length and $used_length flops on the chains"
  tail -n 3 "$work/spare_used_shift.log" 2>/dev/null || true
  failed=$((failed + 1))
fi

# Unknown marks: a description marked from the placed layout passes its check, and the check fails
# on a copy with one mark taken away, on a layout in which a chain flop has lost its reset, and on
# a description marked from that layout against the placed one.
pattern() {
  printf '%s' "$1" | sed 's/[][$.*^\\/]/\\&/g'
}
marked=$work/unknown_marked
ZSR_MARK_NO_RESET=1 ZSR_CHAIN_DEF=$good_def ZSR_HANDOFF=$marked \
  openroad -exit -no_init flow/scan_chains.tcl > "$marked.log" 2>&1
if make --no-print-directory scan-unknown-check BUILD="$build" SCAN_CHECK_DIR="$work/unknown_good" SCAN_DEF="$good_def" \
  SCAN_UNKNOWN_DESCRIPTION="$marked/scan_chains.txt" > "$work/unknown_good.log" 2>&1 &&
  grep -qE "^PASS .* marks the [1-9][0-9]* flops without a reset" "$work/unknown_good/unknown_check.log"; then
  passed=$((passed + 1))
else
  echo "unknown_good: the unknown check failed the description marked from the placed layout:"
  tail -n 5 "$work/unknown_good.log"
  failed=$((failed + 1))
fi

unmarked=$(grep -m 1 -E "^ +[0-9]+ \S+  unknown$" "$marked/scan_chains.txt" | awk '{ print $2 }')
sed '0,/  unknown$/s///' "$marked/scan_chains.txt" > "$work/unknown_unmarked.txt"
expect_failure unknown_unmarked "^FAIL $(pattern "$unmarked") has no reset and is not marked unknown" \
  scan-unknown-check SCAN_DEF="$good_def" SCAN_UNKNOWN_DESCRIPTION="$work/unknown_unmarked.txt"

GOOD_DEF=$good_def BAD_DEF=$work/scan_reset_tied.def \
  openroad -exit -no_init tests/cases/scan_reset_tied.tcl > "$work/scan_reset_tied_case.log" 2>&1
tied=$(sed -n 's/^tied //p' "$work/scan_reset_tied_case.log")
expect_failure unknown_reset_tied "^FAIL $(pattern "$tied") has no reset and is not marked unknown" \
  scan-unknown-check SCAN_DEF="$work/scan_reset_tied.def" SCAN_UNKNOWN_DESCRIPTION="$marked/scan_chains.txt"

ZSR_MARK_NO_RESET=1 ZSR_CHAIN_DEF=$work/scan_reset_tied.def ZSR_HANDOFF=$work/unknown_tied \
  openroad -exit -no_init flow/scan_chains.tcl > "$work/unknown_tied.log" 2>&1
expect_failure unknown_reset_kept "^FAIL $(pattern "$tied") has a reset and is marked unknown" \
  scan-unknown-check SCAN_DEF="$good_def" SCAN_UNKNOWN_DESCRIPTION="$work/unknown_tied/scan_chains.txt"

echo "scan check tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
