"""Picture of the spare clusters over the core, from the spare map."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("map", help="the spare map from scripts/spare_map.tcl")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=1600, help="width and height in pixels")
args = parser.parse_args()

# Each section of the map begins with a comment line "# name: ...", then its header line.
sections = {}
section = None
header = None
with open(args.map) as stream:
    for line in stream:
        line = line.rstrip("\n")
        if line.startswith("# ") and ":" in line:
            section = line[2:].split(":")[0]
            header = None
            sections[section] = []
        elif not line or line.startswith("#"):
            continue
        elif section is None:
            sys.exit(f"{args.map}: a line before the first section")
        elif header is None:
            header = line.split("\t")
        else:
            sections[section].append(dict(zip(header, line.split("\t"))))
for name in ("spares", "clusters", "registers", "outlines"):
    if not sections.get(name):
        sys.exit(f"{args.map} has no {name} section or it is empty")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#808000",
           "#9a6324", "#000075", "#469990", "#800000"]
styles = {}


def layer(name, color, fill=True):
    index = layout.layer(len(styles) + 1, 0)
    styles[index] = (name, color, fill)
    return index


def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))


def square(x, y, half):
    return db.DBox(float(x) - half, float(y) - half, float(x) + half, float(y) + half)


# outlines
core = None
outline = layer("outline", "#000000", fill=False)
macros = layer("macros", "#b0b0b0")
for row in sections["outlines"]:
    shape = box(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
    if row["item"] == "core":
        core = shape
        top.shapes(outline).insert(shape)
    elif row["item"] == "macro":
        top.shapes(macros).insert(shape)
if core is None:
    sys.exit(f"{args.map} has no core outline")
scale = core.width() / 1000.0
frame = core.enlarged(40 * scale, 40 * scale)

# registers
registers = layer("registers", "#909090")
for row in sections["registers"]:
    top.shapes(registers).insert(square(row["x_um"], row["y_um"], 1.5 * scale))

# Clusters take the palette in turn. The used spares are drawn last, in black, over their clusters.
cluster_layers = [layer(f"clusters {number}", color) for number, color in enumerate(palette)]
layer_of = {row["cluster"]: cluster_layers[number % len(palette)]
             for number, row in enumerate(sections["clusters"])}
revision = layer("revision partners", "#000000", fill=False)
used = layer("used spares", "#000000")
labels = layer("labels", "#000000")
for row in sections["spares"]:
    target = layer_of.get(row["cluster"], revision)
    top.shapes(target).insert(square(row["x_um"], row["y_um"], 2.5 * scale))
    if row["state"] == "used":
        top.shapes(used).insert(square(row["x_um"], row["y_um"], 5 * scale))
for row in sections["clusters"]:
    x, y = float(row["x_um"]), float(row["y_um"])
    top.shapes(layer_of[row["cluster"]]).insert(db.DPolygon([
        db.DPoint(x - 8 * scale, y), db.DPoint(x, y + 8 * scale), db.DPoint(x + 8 * scale, y),
        db.DPoint(x, y - 8 * scale)]))
    top.shapes(labels).insert(db.DText(row["cluster"], x + 9 * scale, y + 4 * scale))

used_count = sum(row["state"] == "used" for row in sections["spares"])
title = f"{len(sections['clusters'])} clusters, {len(sections['spares'])} spares, {used_count} used"
top.shapes(labels).insert(db.DText(title, core.left, core.top + 12 * scale))

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", f"{12 * scale}")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (name, color, fill) in styles.items():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = name
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = 1 if fill else 2
    view.insert_layer(view.end_layers(), node)
view.zoom_box(frame)
view.save_image_with_options(args.png, args.size, args.size, 0, 1, 0, frame, False)
print(f"spare map picture: {args.png}, {title}")
