"""Worst static IR drop of each net and mode against the limit at 1.25 times the power."""

import csv
import sys

LIMIT_PCT = 2.0
SCALE = 1.25


def main(tables):
    failed = False
    for mode, table in zip(tables[::2], tables[1::2]):
        with open(table) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
        if sorted(row["net"] for row in rows) != ["VDD", "VSS"]:
            print(f"FAIL {table} lacks a net")
            failed = True
            continue
        for row in rows:
            scale = float(row["scale"])
            drop = float(row["worst_drop_pct"])
            bad = abs(scale - SCALE) > 1e-6 or drop > LIMIT_PCT
            failed = failed or bad
            print(f"{'FAIL' if bad else 'PASS'} {mode} {row['net']}: {drop:.3f} % ({row['worst_drop_mv']} mV) at "
                  f"{scale:.2f} times the power (limit {LIMIT_PCT} % at {SCALE} times)")
    return 1 if failed else 0


sys.exit(main(sys.argv[1:]))
