"""Layers that differ between two GDS files of zsr_chip, which must be metal and via layers alone."""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--top", default="zsr_chip")
parser.add_argument("--layer-properties", help="the kit's KLayout layer properties, for the layer names")
parser.add_argument("--examples", type=int, default=3, help="places listed under each differing layer")
args = parser.parse_args()

start = time.time()
METAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def fail(reason):
    print(f"gds layers: FAIL ({reason})")
    sys.exit(1)


# layer names
properties = args.layer_properties
if properties is None:
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the layer names are unknown")
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    tree = ElementTree.parse(properties)
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer names: {error}")
names = {}
for entry in tree.getroot().iter("properties"):
    name = entry.findtext("name") or ""
    match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
    if match and name:
        names[(int(match.group(1)), int(match.group(2)))] = name
if len(names) < 100:
    fail(f"only {len(names)} layer names in {properties}")


def layer_name(key):
    return names.get(key, "unknown")


def allowed(key):
    return layer_name(key).split(".")[0] in METAL_LAYERS


def label(key):
    return f"{layer_name(key)} ({key[0]}/{key[1]})"


# both files
layouts = []
for path in (args.base, args.eco):
    layout = db.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cell(args.top) is None:
        fail(f"{path} has no cell {args.top}")
    layouts.append(layout)
base, eco = layouts
if abs(base.dbu - eco.dbu) > 1e-12:
    fail(f"database units differ, {base.dbu} against {eco.dbu}")
print(f"read both files in {time.time() - start:.1f} s")

# Each difference is kept under its layer as (cell, what) so that the report can name a few places.
differences = {}


def note(key, cell, what, count=1, where=None):
    places = differences.setdefault(key, {})
    entry = places.setdefault((cell, what), [0, where])
    entry[0] += count


def key_of(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def cell_layers(layout, cell_index):
    cell = layout.cell(cell_index)
    return [key_of(layout, index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]


# hierarchical diff
class Differences(db.LayoutDiff):
    def __init__(self):
        self.cell = None
        self.layer = None
        self.shape_cells = set()
        self.on_begin_cell = lambda cell_a, cell_b: self.begin_cell(cell_a, cell_b)
        self.on_begin_layer = lambda info, index_a, index_b: self.begin_layer(info)
        for kind in ("polygon", "box", "path"):
            setattr(self, f"on_{kind}_in_a_only", lambda shape, prop_id: self.shape())
            setattr(self, f"on_{kind}_in_b_only", lambda shape, prop_id: self.shape())
        self.on_text_in_a_only = lambda text, prop_id: self.text("base", text)
        self.on_text_in_b_only = lambda text, prop_id: self.text("eco", text)
        self.on_instance_in_a_only = lambda instance, prop_id: self.instance(base, "base", instance)
        self.on_instance_in_b_only = lambda instance, prop_id: self.instance(eco, "eco", instance)
        self.on_cell_in_a_only = lambda cell: self.lone_cell(base, "base", cell)
        self.on_cell_in_b_only = lambda cell: self.lone_cell(eco, "eco", cell)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def shape(self):
        self.shape_cells.add((self.cell, self.layer))

    def text(self, side, text):
        note(self.layer, self.cell, f"text '{text.string}' in the {side} only")

    def instance(self, layout, side, instance):
        name = layout.cell(instance.cell_index).name
        where = instance.trans.disp
        for key in cell_layers(layout, instance.cell_index):
            note(key, self.cell, f"instances of {name} in the {side} only", instance.size(),
                 f"({where.x * layout.dbu:.3f}, {where.y * layout.dbu:.3f})")

    def lone_cell(self, layout, side, cell):
        for key in cell_layers(layout, cell.cell_index()):
            note(key, cell.name, f"cell defined in the {side} only")


# The diff calls back for single shapes and instances in verbose mode only.
diff = Differences()
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
         | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.BoxesAsPolygons
         | db.LayoutDiff.PathsAsPolygons)
diff.compare(base.cell(args.top), eco.cell(args.top), flags)
print(f"compared the hierarchies in {time.time() - start:.1f} s")


# Shape lists can differ in how the same area is cut into polygons, so each cell and layer whose lists
# differ is judged by the XOR of its own shapes.
def own_region(layout, cell_name, key):
    index = layout.find_layer(*key)
    cell = layout.cell(cell_name)
    if index is None or cell is None:
        return db.Region()
    return db.Region(cell.shapes(index))


redrawn = 0
for cell_name, key in sorted(diff.shape_cells):
    xor = own_region(base, cell_name, key) ^ own_region(eco, cell_name, key)
    if xor.is_empty():
        redrawn += 1
        continue
    box = xor.bbox().to_dtype(base.dbu)
    plural = "" if xor.count() == 1 else "s"
    note(key, cell_name, f"XOR of {xor.count()} polygon{plural} within ({box.left:.3f}, {box.bottom:.3f}) "
         f"({box.right:.3f}, {box.top:.3f})")
if redrawn:
    print(f"{redrawn} cell layers have other shape lists but the same area, so they count as equal")


# flat shape counts
def flat_counts(layout, keys):
    occurrences = {layout.cell(args.top).cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = occurrences.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            occurrences[child] = occurrences.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for key in keys:
        index = layout.find_layer(*key)
        counts[key] = 0 if index is None else sum(
            count * layout.cell(cell_index).shapes(index).size() for cell_index, count in occurrences.items())
    return counts


keys = sorted(differences)
base_counts = flat_counts(base, keys)
eco_counts = flat_counts(eco, keys)

# report
for key in keys:
    print(f"differs: {label(key)} shapes base {base_counts[key]} eco {eco_counts[key]}")
    places = sorted(differences[key].items())
    for (cell_name, what), (count, where) in places[:args.examples]:
        print(f"  {cell_name}: {what}" + (f", {count} of them" if count > 1 else "")
              + (f", first at {where}" if where else ""))
    if len(places) > args.examples:
        print(f"  and {len(places) - args.examples} more")
print(f"finished in {time.time() - start:.1f} s")

forbidden = [label(key) for key in keys if not allowed(key)]
if forbidden:
    fail("not metal or via: " + ", ".join(forbidden))
if keys:
    print("gds layers: PASS (metal and via layers only: " + ", ".join(label(key) for key in keys) + ")")
else:
    print("gds layers: PASS (no layer differs)")
