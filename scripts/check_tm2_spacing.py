"""TopMetal2 wide-line spacing: 5 um between a line wider than 5 um and any TopMetal2 beside it over 50 um."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="zsr_chip")
parser.add_argument("--report", help="text file with one line per violation")
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--width", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL no cell {args.top} in {args.gds}")
dbu = layout.dbu

# TopMetal2 drawn, flat, pad cells and bond pads included
index = layout.find_layer(134, 0)
metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
if metal.is_empty():
    sys.exit(f"FAIL {args.gds} has no TopMetal2, so nothing was checked")

# Wide parts are what survives shrinking by half the width and growing back. A line of exactly the
# width vanishes, which leaves it out as the rule asks.
half = int(round(args.width / 2 / dbu))
wide = metal.sized(-half).sized(half)

# Facing edges of any TopMetal2 and a wide part closer than the space, whose projection onto each other
# is longer than the parallel run.
space = int(round(args.space / dbu))
run = int(round(args.run / dbu)) + 1
pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)

# Two wide lines are each found from both sides, so the markers count by place.
places = {}
for pair in pairs.each():
    box = pair.bbox()
    run_length = min(pair.first.length(), pair.second.length())
    key = (box.left, box.bottom, box.right, box.top)
    if key not in places or pair.distance() < places[key][0]:
        places[key] = (pair.distance(), run_length)
lines = []
for (left, bottom, right, top_edge), (distance, run_length) in sorted(places.items()):
    lines.append(f"TM2.bR distance {distance * dbu:.3f} um, run {run_length * dbu:.1f} um at "
                 f"({left * dbu:.2f}, {bottom * dbu:.2f}) ({right * dbu:.2f}, {top_edge * dbu:.2f})")
if args.report:
    with open(args.report, "w") as report:
        report.write("".join(line + "\n" for line in lines))

wide_count = wide.count()
print(f"TopMetal2: {metal.count()} shapes, {wide_count} wider than {args.width:g} um, "
      f"{len(lines)} closer than {args.space:g} um over more than {args.run:g} um")
for line in lines[:20]:
    print(f"FAIL {line}")
if lines:
    sys.exit(1)
print("TM2.bR check passed")
