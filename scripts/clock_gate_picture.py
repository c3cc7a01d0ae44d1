"""Picture of the clock gates over the core, from the clock tree report and the spare map."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the clock tree report from scripts/clock_tree_report.tcl")
parser.add_argument("map", help="the spare map, for the core, the macros and the registers")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=1600, help="width and height in pixels")
args = parser.parse_args()

# gates: kind, name, x, y from the report's table
gates = []
with open(args.report) as stream:
    for line in stream:
        for kind in ("unit gate", "SRAM page gate", "register-level gate"):
            if line.startswith(kind + " "):
                fields = line[len(kind):].split()
                gates.append((kind, fields[0], float(fields[1]), float(fields[2])))
if not gates:
    sys.exit(f"{args.report} lists no clock gate")

# outlines and registers from the map's sections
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
        elif not line or line.startswith("#") or section is None:
            continue
        elif header is None:
            header = line.split("\t")
        else:
            sections[section].append(dict(zip(header, line.split("\t"))))
for name in ("registers", "outlines"):
    if not sections.get(name):
        sys.exit(f"{args.map} has no {name} section or it is empty")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_gates")
styles = {}


def layer(name, color, fill=True):
    index = layout.layer(len(styles) + 1, 0)
    styles[index] = (name, color, fill)
    return index


def square(x, y, half):
    return db.DBox(x - half, y - half, x + half, y + half)


outline = layer("outline", "#000000", fill=False)
macros = layer("macros", "#c8c8c8")
core = None
for row in sections["outlines"]:
    shape = db.DBox(float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]))
    if row["item"] == "core":
        core = shape
        top.shapes(outline).insert(shape)
    elif row["item"] == "macro":
        top.shapes(macros).insert(shape)
if core is None:
    sys.exit(f"{args.map} has no core outline")
scale = core.width() / 1000.0
registers = layer("registers", "#a0a0a0")
for row in sections["registers"]:
    top.shapes(registers).insert(square(float(row["x_um"]), float(row["y_um"]), 1.5 * scale))

colors = {"unit gate": "#e6194b", "SRAM page gate": "#4363d8", "register-level gate": "#3cb44b"}
gate_layers = {kind: layer(kind, color) for kind, color in colors.items()}
labels = layer("labels", "#000000")
for kind, name, x, y in gates:
    top.shapes(gate_layers[kind]).insert(square(x, y, 6 * scale))
counts = {kind: sum(gate[0] == kind for gate in gates) for kind in colors}
title = ", ".join(f"{count} {kind}s" for kind, count in counts.items()) + " (red, blue, green)"
top.shapes(labels).insert(db.DText(title, core.left, core.top + 12 * scale))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", f"{12 * scale}")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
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
    view.insert_layer(view.end_layers(), node)
frame = core.enlarged(40 * scale, 40 * scale)
view.zoom_box(frame)
view.save_image(args.png, args.size, args.size)
print(f"clock gate picture: {args.png}, {len(gates)} gates")
