"""Slack of each named path in the three timings and the steps between them, from the session tables."""

import csv
import glob
import os
import sys

# Each chain changes one input a step, from the sign-off timing to the flow's report or to the flat session.
FLOW_CHAIN = [("timer", "signoff", "timer"), ("RC corner", "timer", "nominal"), ("extractor", "nominal", "extractor"),
              ("cut resistance", "extractor", "cuts"), ("pad nets", "cuts", "padnets"), ("in-session extraction", "padnets", "flow")]
FLAT_CHAIN = [("timer", "signoff", "timer"), ("extractor", "timer", "flat_extractor"), ("cut resistance", "flat_extractor", "flat_cuts"),
              ("pad nets", "flat_cuts", "flat_padnets"), ("cell Liberty", "flat_padnets", "flat")]
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_sessions(folder):
    rows = {}
    for path in glob.glob(os.path.join(folder, "sessions", "*", "*.tsv")):
        mode_corner = os.path.basename(os.path.dirname(path))
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[(mode_corner, row["path"], row["label"])] = row
    return rows


def signoff_slack(run, mode, corner, side, end):
    """Slack that the sign-off run's own table gives the worst path to an end"""
    table = os.path.join(run, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    found = []
    with open(table) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side and fields[5] == end:
                found.append(float(fields[4]))
    return min(found) if found else None


def main():
    folder, run = sys.argv[1], sys.argv[2]
    rows = read_sessions(folder)
    paths = sorted({(key[0], key[1]) for key in rows})
    ends = {}
    with open("scripts/timing_paths.tsv") as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            name, mode, side, start, end = line.rstrip("\n").split("\t")
            ends[(mode, name)] = (side, end)

    def slack(mode_corner, path, label):
        return float(rows[(mode_corner, path, label)]["slack"])

    for mode_corner, path in paths:
        mode, corner = mode_corner.split(".")
        if (mode, path) not in ends or ("signoff" not in [key[2] for key in rows if key[:2] == (mode_corner, path)]):
            continue
        side, end = ends[(mode, path)]
        print(f"{path} in {mode} at {corner}, {'setup' if side == 'max' else 'hold'}")
        for label in ("signoff", "signoff_cells013", "signoff_padnets", "timer", "nominal", "extractor", "cuts",
                      "padnets", "cuts_padnets", "flow", "flat_extractor", "flat_cuts", "flat_padnets", "flat"):
            row = rows[(mode_corner, path, label)]
            print(f"  {label:17s} launch {row['launch']:>7s}  arrival {row['arrival']:>7s}  capture {row['capture']:>7s}"
                  f"  crpr {row['crpr']:>7s}  required {row['required']:>7s}  slack {row['slack']:>8s}")
        listed = signoff_slack(run, mode, corner, side, end)
        print(f"  sign-off run's own table: {'-' if listed is None else format(listed, '.4f')} for the worst path to {end}")
        for name, chain in (("flow", FLOW_CHAIN), ("flat", FLAT_CHAIN)):
            steps = [(step, slack(mode_corner, path, after) - slack(mode_corner, path, before)) for step, before, after in chain]
            total = slack(mode_corner, path, chain[-1][2]) - slack(mode_corner, path, "signoff")
            print(f"  {name} less sign-off {total:+.4f}: " + ", ".join(f"{step} {value:+.4f}" for step, value in steps))
        derates = [slack(mode_corner, path, label) - slack(mode_corner, path, f"{label}_noderate") for label in ("signoff", "timer", "flow")]
        print(f"  cell Liberty 0.1.3 at sign-off {slack(mode_corner, path, 'signoff_cells013') - slack(mode_corner, path, 'signoff'):+.4f},"
              f" pad nets on sign-off's extraction {slack(mode_corner, path, 'signoff_padnets') - slack(mode_corner, path, 'signoff'):+.4f},"
              f" pad nets as written with the LEF's cuts {slack(mode_corner, path, 'cuts_padnets') - slack(mode_corner, path, 'extractor'):+.4f}")
        print(f"  derates: sign-off {derates[0]:+.4f}, the same SPEF in the layout tool {derates[1]:+.4f}, flow {derates[2]:+.4f};"
              f" flow with on_chip_variation set {slack(mode_corner, path, 'flow_ocv') - slack(mode_corner, path, 'flow'):+.4f}")
        print()


if __name__ == "__main__":
    main()
