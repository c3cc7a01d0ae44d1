#!/usr/bin/env python3
"""Items and figures of two sign-off runs that differ, for the run records."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--checks", default="slack,electrical,power,ir")
parser.add_argument("--figures", default="setup_slack,hold_slack,power,ir_drop,clock_")
args = parser.parse_args()

runs = []
for path in (args.before, args.after):
    with open(path) as stream:
        runs.append(json.load(stream))
before, after = runs

for name in args.checks.split(","):
    if name not in before["checks"] or name not in after["checks"]:
        sys.exit(f"check {name} is missing from a run")
    items_before = {item["name"]: item for item in before["checks"][name]["items"]}
    items_after = {item["name"]: item for item in after["checks"][name]["items"]}
    print(f"== {name}: {before['checks'][name]['status']} -> {after['checks'][name]['status']}")
    for item in sorted(items_before.keys() | items_after.keys()):
        one = items_before.get(item, {})
        two = items_after.get(item, {})
        if one.get("text") != two.get("text") or one.get("status") != two.get("status"):
            print(f"{item}\n  before {one.get('status')}: {one.get('text')}\n  after  {two.get('status')}: {two.get('text')}")

print("== figures")
prefixes = tuple(args.figures.split(","))
for key in sorted(before["figures"].keys() | after["figures"].keys()):
    if not key.startswith(prefixes):
        continue
    one = before["figures"].get(key)
    two = after["figures"].get(key)
    if one == two:
        continue
    change = f"{two - one:+.4f}" if isinstance(one, (int, float)) and isinstance(two, (int, float)) else ""
    print(f"{key}\t{one}\t{two}\t{change}")
