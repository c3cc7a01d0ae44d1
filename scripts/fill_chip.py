"""Seal ring and density fill of zsr_chip, both drawn flat into the top cell."""
import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--seal", required=True, help="seal ring GDS from the kit's script")
parser.add_argument("--def", dest="def_file", required=True, help="the DEF streamed, for its rows")
parser.add_argument("--top", default="zsr_chip")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

start = time.time()
layout = db.Layout()
layout.read(args.input)
top = layout.cell(args.top)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# seal ring
seal = db.Layout()
seal.read(args.seal)
seal_top = seal.top_cell()
seal_shapes = {}
for index in seal.layer_indexes():
    info = seal.get_info(index)
    region = db.Region(seal_top.begin_shapes_rec(index))
    if region.is_empty():
        continue
    seal_shapes[(info.layer, info.datatype)] = region
    top.shapes(layer(info.layer, info.datatype)).insert(region)

# The fill stays 2 um inside the ring's inner edge.
ring = seal_shapes[(39, 0)].merged()
inside = ring.holes().sized(um(-2.0))
if inside.is_empty():
    sys.exit("the seal ring has no inner edge")

# cell outlines
sram = "RM_IHPSG13_1P_256x64_c2_bm_bist"
outlines = db.Region()
sram_outlines = db.Region()
pad_outlines = db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("VIA_"):
        continue
    outlines.insert(inst.bbox())
    if name == sram:
        sram_outlines.insert(inst.bbox())
    elif not name.startswith("sg13g2_") or name.startswith("sg13g2_IOPad") or name in ("sg13g2_Corner",) \
            or name.startswith("sg13g2_Filler"):
        pad_outlines.insert(inst.bbox())
outlines.merge()
sram_outlines.merge()
pad_outlines.merge()


def lattice(area, width, height, pitch_x, pitch_y, origin_x=0, origin_y=0):
    """Boxes of one size on a fixed pitch from an origin, over the bounding box of area."""
    box = area.bbox()
    x0 = origin_x + (box.left - origin_x) // pitch_x * pitch_x
    y0 = origin_y + (box.bottom - origin_y) // pitch_y * pitch_y
    columns = (box.right - x0) // pitch_x + 1
    rows = (box.top - y0) // pitch_y + 1
    scratch = db.Layout()
    scratch.dbu = dbu
    index = scratch.layer(1, 0)
    tile = scratch.create_cell("tile")
    tile.shapes(index).insert(db.Box(0, 0, width, height))
    array = scratch.create_cell("array")
    array.insert(db.CellInstArray(tile.cell_index(), db.Trans(db.Vector(x0, y0)),
                                  db.Vector(pitch_x, 0), db.Vector(0, pitch_y), columns, rows))
    boxes = db.Region()
    boxes.insert(array.begin_shapes_rec(index))
    return boxes


def fill(keep_out, width, height, pitch_x, pitch_y, origin_x=0, origin_y=0):
    """The lattice boxes that lie inside the ring and touch nothing in keep_out."""
    blocked = keep_out + (db.Region(die) - inside)
    blocked.merged_semantics = False
    return lattice(inside, width, height, pitch_x, pitch_y, origin_x, origin_y).not_interacting(blocked)


def flat(number, datatypes, skip_cell=None):
    shapes = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        if skip_cell:
            iterator.unselect_cells(skip_cell)
        shapes.insert(iterator)
    # Each shape is grown on its own, unmerged: merged, the core's wiring is one polygon with holes,
    # which every test against it then has to walk.
    shapes.merged_semantics = False
    return shapes


die = top.bbox()

# rows of the core, from the DEF
row_y = None
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("ROW "):
            row_y = int(line.split()[4]) if row_y is None else min(row_y, int(line.split()[4]))
        elif line.startswith("COMPONENTS"):
            break
if row_y is None:
    sys.exit(f"no rows in {args.def_file}")
row_height = um(3.78)

# Active and poly fill
# Each tile is a 4.2 um Activ square under a 5.0 x 2.0 um GatPoly bar across its middle, the bar's ends
# 0.4 um past the square. Device layers never go over a cell, so the keep-out is every cell's outline
# grown past its wells.
tiles = fill(outlines.sized(um(1.2)), um(5.0), um(4.2), um(5.8), um(4.8))
activ_fill = tiles.sized(um(-0.4), 0, 2)
poly_fill = tiles.sized(0, um(-1.1), 2)
top.shapes(layer(1, 22)).insert(activ_fill)
top.shapes(layer(5, 22)).insert(poly_fill)
print(f"Activ and GatPoly: {tiles.count()} tiles, {time.time() - start:.0f} s")

# metal fill
# Squares on a fixed pitch, clear of other metal on the layer by the margin given. Metal3 to Metal5
# carry the grid and get smaller squares, so that routing cannot take them over the 60% global limit.
# Macros are dense on Metal1 to Metal4 and left alone. Pad cells are dense on every layer but Metal2,
# which is filled over them too, away from the bond pads.
metal_layers = [
    # name, layer, square, pitch, margin, over pads
    ("Metal1", 8, 4.0, 5.2, 0.5, False),
    ("Metal2", 10, 4.0, 5.0, 0.6, True),
    ("Metal3", 30, 3.4, 5.2, 0.8, False),
    ("Metal4", 50, 3.4, 5.2, 0.8, False),
    ("Metal5", 67, 3.4, 5.2, 0.8, False),
]
bondpads = db.Region()
for inst in top.each_inst():
    if inst.cell.name.startswith("bondpad"):
        bondpads.insert(inst.bbox())
nofill = flat(160, [0])
for name, number, size, pitch, margin, over_pads in metal_layers:
    shapes = flat(number, (0, 2, 4, 23), sram)
    blocked = nofill.sized(um(margin)) + bondpads.sized(um(2.0))
    if not over_pads:
        blocked += pad_outlines.sized(um(1.0))
    if number != 67:
        blocked += sram_outlines.sized(um(1.0))
    keep_out = blocked + shapes.sized(um(margin))
    placed = db.Region()

    # Metal1 first gets bars along the middle of each core row, between the rails, where squares
    # would not fit.
    if number == 8:
        bar_height = um(2.0)
        placed = fill(keep_out, um(4.0), bar_height, um(4.6), row_height, 0, row_y + (row_height - bar_height) // 2)
        keep_out += placed.sized(um(0.6))
    squares = fill(keep_out, um(size), um(size), um(pitch), um(pitch))
    placed += squares

    # Small squares then take the gaps between wires that the large ones miss, over the macros' and
    # the channels' signal wires above all, 0.5 um clear of them.
    keep_out = blocked + shapes.sized(um(0.5)) + placed.sized(um(0.6))
    placed += fill(keep_out, um(1.6), um(1.6), um(2.2), um(2.2))
    top.shapes(layer(number, 22)).insert(placed)
    print(f"{name}: {placed.count()} shapes, {time.time() - start:.0f} s")

layout.write(args.out)

# density
# Each layer, drawn and filled, is merged flat and measured in 100 um bins; a window is 800 um square,
# stepped by 400 um from the die's lower left, with a last row and column on the die's upper and right
# edges as the kit's deck adds them.
bin_size = um(100.0)
bins = (die.width() + bin_size - 1) // bin_size
window_bins = 8
starts = list(range(0, bins - window_bins + 1, 4))
if starts[-1] != bins - window_bins:
    starts.append(bins - window_bins)
die_area = die.area() * dbu * dbu
density_layers = [("Activ", 1), ("GatPoly", 5)] + [(name, number) for name, number, *_ in metal_layers] + \
    [("TopMetal1", 126), ("TopMetal2", 134)]
lines = [f"die {die_area / 1e6:.3f} mm2, windows 800 um stepped by 400 um",
         f"{'layer':<10} {'fill %':>7} {'total %':>8} {'window min %':>13} {'window max %':>13}"]
for name, number in density_layers:
    drawn = flat(number, [0])
    filled = flat(number, [22])
    region = (drawn + filled).merged()
    grid = region.rasterize(db.Point(die.left, die.bottom), db.Vector(bin_size, bin_size), bins, bins)
    windows = []
    for y in starts:
        for x in starts:
            area = sum(grid[j][i] for j in range(y, y + window_bins) for i in range(x, x + window_bins))
            windows.append(area / (window_bins * bin_size) ** 2)
    lines.append(f"{name:<10} {100 * filled.area() / die.area():7.1f} {100 * region.area() / die.area():8.1f} "
                 f"{100 * min(windows):13.1f} {100 * max(windows):13.1f}")
lines.append(f"{time.time() - start:.0f} s")
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
