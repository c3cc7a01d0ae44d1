#!/usr/bin/env bash
# The cell comparison of the metal ECO counts every instance, connected or not, and must fail on a
# cell moved, resized or removed in a copy of the base.
set -uo pipefail
build=${1:-build}
base=$build/spare/layout
work=$build/check_tests/metal_cells
mkdir -p "$work"
failed=0

expect() {
  local name=$1 pattern=$2
  shift 2
  if python3 scripts/metal_edits.py cells "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the cell comparison passed a changed layout"
    failed=1
  elif grep -qE "$pattern" "$work/$name.log"; then
    grep -m 1 -E "$pattern" "$work/$name.log" | sed 's/^/expected: /'
  else
    echo "$name: failed, but not for the planted change:"
    tail -n 3 "$work/$name.log"
    failed=1
  fi
}

# a spare tie with no connection moved by one site, in the DEF only
awk '!done && / spare_revision_1 sg13g2_tiehi / { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 480 " "); done = 1 } { print }' \
  "$base/final.def" > "$work/moved.def"
expect moved "FAIL cell moved: spare_revision_1" "$base/final.v" "$base/final.v" "$base/final.def" "$work/moved.def"

# a spare gate resized in the netlist
sed 's/^\( *\)sg13g2_nand2_1 spare_c00_nand_0 /\1sg13g2_nand2_2 spare_c00_nand_0 /' "$base/final.v" > "$work/resized.v"
expect resized "FAIL cell resized: spare_c00_nand_0" "$base/final.v" "$work/resized.v" "$base/final.def" "$base/final.def"

# an unconnected tie taken out of both views
grep -v " spare_revision_2 " "$base/final.v" > "$work/removed.v"
awk '/^ *- spare_revision_2 / { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' "$base/final.def" > "$work/removed.def"
expect removed "FAIL cell removed: spare_revision_2" "$base/final.v" "$work/removed.v" "$base/final.def" "$work/removed.def"

if python3 scripts/metal_edits.py cells "$base/final.v" "$base/final.v" "$base/final.def" "$base/final.def" > "$work/same.log" 2>&1; then
  tail -n 1 "$work/same.log"
else
  echo "same: the cell comparison failed the base against itself"
  failed=1
fi
[ $failed -eq 0 ] && echo "metal cells test: passed" || { echo "metal cells test: FAILED"; exit 1; }
