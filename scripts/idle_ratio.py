"""Standard-cell power between frames against full load, from two power tables."""

import csv
import sys

LIMIT_PCT = 15.0


def cell_power(table):
    with open(table) as stream:
        rows = {row["class"]: float(row["power_mw"]) for row in csv.DictReader(stream, delimiter="\t")}
    return rows["cells"]


def main(idle_table, load_table, report):
    idle = cell_power(idle_table)
    load = cell_power(load_table)
    if load <= 0.0:
        print(f"FAIL full-load standard-cell power is {load} mW")
        return 1
    ratio = 100.0 * idle / load
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    line = (f"{verdict} standard-cell power between frames {idle:.4f} mW, full load {load:.4f} mW, "
            f"ratio {ratio:.2f} % (limit {LIMIT_PCT:.0f} %)")
    with open(report, "w") as stream:
        stream.write("idle_mw\tfull_load_mw\tratio_pct\tlimit_pct\n")
        stream.write(f"{idle:.4f}\t{load:.4f}\t{ratio:.2f}\t{LIMIT_PCT:.0f}\n")
    print(line)
    return 0 if verdict == "PASS" else 1


sys.exit(main(*sys.argv[1:4]))
