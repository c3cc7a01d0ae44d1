#!/usr/bin/env python3
"""Fails unless every worst setup and hold slack in the given timing tables is at least zero.

Reads the flow's final reports (lines "worst slack max|min VALUE") and the flat tables of
scripts/flat_timing.tcl (MODE CORNER max|min VALUE)."""
import re
import sys

failed = 0
figures = 0
for path in sys.argv[1:]:
    with open(path) as stream:
        text = stream.read()
    found = re.findall(r"^worst slack (max|min) (\S+)$", text, re.M)
    found += [(side, value) for _, _, side, value in re.findall(r"^(\w+)\t(\w+)\t(max|min)\t(\S+)$", text, re.M)]
    if len(found) != 2:
        print(f"FAIL {path}: {len(found)} worst slack figures, where a table has one for setup and one for hold")
        failed += 1
        continue
    for side, value in found:
        figures += 1
        try:
            slack = float(value)
        except ValueError:
            print(f"FAIL {path}: unreadable {side} slack {value}")
            failed += 1
            continue
        kind = "setup" if side == "max" else "hold"
        if slack < 0:
            print(f"FAIL {path}: {kind} slack {slack:+.3f} ns")
            failed += 1
        else:
            print(f"PASS {path}: {kind} slack {slack:+.3f} ns")
if not figures and not failed:
    print("FAIL no tables given")
    failed = 1
print(f"timing signs: {figures} figures, {failed} failed")
sys.exit(1 if failed else 0)
