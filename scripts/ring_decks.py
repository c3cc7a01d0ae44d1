"""The kit's main and maximal DRC decks on the pad ring cut out of a chip GDS."""
import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="zsr_chip")
parser.add_argument("--work", required=True, help="folder for the cut, the decks' logs and their markers")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()
# The decks run in the work folder, so every path they are given is absolute.
args.work = os.path.abspath(args.work)
args.gds = os.path.abspath(args.gds)
args.report = os.path.abspath(args.report)

RING_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
DECK_DIR = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
# Density is a whole-die figure, which sign-off measures, so the maximal deck's fill rules are off on a cut.
# The maximal deck ended twice in a segmentation fault of a worker thread when it ran on two and on three
# threads, so it runs on one (about 5 minutes on a whole ring), and the main deck takes the others.
DECKS = {
    "main": (os.path.join(DECK_DIR, "ihp-sg13g2.drc"), []),
    "maximal": (os.path.join(DECK_DIR, "rule_decks", "sg13g2_maximal.drc"), ["-rd", "fillerRules=false"]),
}
THREADS = {"main": max(1, args.threads - 1), "maximal": 1}

# the cut
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL no cell {args.top} in {args.gds}")

ring_instances = [inst for inst in top.each_inst() if inst.cell.name.startswith(RING_CELLS)]
masters = collections.Counter(inst.cell.name for inst in ring_instances)
pads = sum(count for name, count in masters.items() if name.startswith("sg13g2_IOPad"))
if pads == 0:
    sys.exit(f"FAIL {args.gds} has no pad under {args.top}")
ring_boxes = [inst.bbox() for inst in ring_instances]

# The ring cells go in whole. The top's wires, vias and fill near them go in flat and unclipped, so that
# the cut's edge makes no false width or enclosure faults.
cut = db.Layout()
cut.dbu = layout.dbu
cut_top = cut.create_cell(f"{args.top}_ring")
for inst in ring_instances:
    target = cut.cell(inst.cell.name)
    if target is None:
        target = cut.create_cell(inst.cell.name)
        target.copy_tree(inst.cell)
    cut_top.insert(db.CellInstArray(target.cell_index(), inst.cplx_trans))
ring_indexes = {inst.cell_index for inst in ring_instances}
# Every shape of a layer that comes within REACH of a ring cell goes in, whether it touches one or only
# comes close enough for a spacing rule, since the decks read no rule between a pad's inside and the top
# elsewhere. The shapes are merged and each merged piece goes in whole, so that a shape that only touches
# another, such as a via's landing, takes the wire it joins along and the cut makes no false area fault.
# Shapes that carry a net name as a property would not merge with those that carry none, so the names are
# dropped first.
REACH = round(5.0 / layout.dbu)
shapes = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    near = db.Region()
    for box in ring_boxes:
        iterator = top.begin_shapes_rec_overlapping(layer_index, box.enlarged(REACH, REACH))
        iterator.unselect_cells(list(ring_indexes))
        near.insert(iterator)
    if near.is_empty():
        continue
    near.remove_properties()
    pieces = near.merged()
    target_shapes = cut_top.shapes(cut.layer(info))
    for polygon in pieces.each():
        target_shapes.insert(polygon)
        shapes += 1
os.makedirs(args.work, exist_ok=True)
cut_gds = os.path.join(args.work, "ring.gds")
cut.write(cut_gds)
print(f"ring cut: {pads} pads, {len(ring_instances)} ring cells, {shapes} merged pieces of the top's shapes within {REACH * layout.dbu:g} um of them")

# the decks, side by side
env = dict(os.environ, KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
runs = {}
for name, (deck, options) in DECKS.items():
    markers = os.path.join(args.work, f"{name}.lyrdb")
    if os.path.exists(markers):
        os.remove(markers)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={cut_gds}", "-rd", f"topcell={args.top}_ring",
               "-rd", f"report={markers}", "-rd", f"threads={THREADS[name]}",
               "-rd", "run_mode=deep", "-rd", f"log={os.path.join(args.work, name + '.log')}", *options]
    output = open(os.path.join(args.work, f"{name}.out"), "w")
    runs[name] = (subprocess.Popen(command, env=env, cwd=args.work, stdout=output, stderr=subprocess.STDOUT), output,
                  markers)

# A recommended rule (an R after the rule's letter) is reported but is no rule break.
lines = []
failures = 0
for name, (process, output, markers) in runs.items():
    try:
        code = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        code = None
    output.close()
    with open(output.name) as stream:
        text = stream.read()
    if code is None:
        lines.append(f"FAIL {name} deck ran past {args.timeout} s")
        failures += 1
        continue
    if code != 0 or not os.path.exists(markers) or not re.search(r"(tables '[\w ]+'|maximum ruleSet) completed", text):
        lines.append(f"FAIL {name} deck did not complete (exit {code}), see {output.name}")
        failures += 1
        continue
    report = rdb.ReportDatabase("")
    report.load(markers)
    counts = collections.Counter()
    places = {}
    recommended = set()
    for item in report.each_item():
        category = report.category_by_id(item.category_id())
        rule = category.name()
        counts[rule] += 1
        if re.search(r"\.[a-z0-9]*R(_\w+)?$", rule) or "recommended" in category.description.lower():
            recommended.add(rule)
        for value in item.each_value():
            places.setdefault(rule, str(value))
    rules = sum(1 for _ in report.each_category())
    broken = sorted(rule for rule in counts if rule not in recommended)
    if not broken:
        lines.append(f"PASS {name} deck: no rule of {rules} broken")
    for rule in broken:
        lines.append(f"FAIL {name} deck {rule}: {counts[rule]} markers, first {places[rule]}")
        failures += 1
    for rule in sorted(recommended):
        lines.append(f"NOTE {name} deck {rule}, a recommended rule: {counts[rule]} markers, first {places[rule]}")

with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
