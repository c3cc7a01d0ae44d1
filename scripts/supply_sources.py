"""Feed points of the core supply nets at the twelve core supply pads, read from the layout."""

import os
import sys
import tomllib

import odb
from openroad import Design, Tech

SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
SUPPLY_NETS = ("VDD", "VSS")
EXPECTED_PADS = 12


def read_layout(def_file):
    tech = Tech()
    platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
    for name in ["sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70",
                 "RM_IHPSG13_1P_256x64_c2_bm_bist"]:
        tech.readLef(f"{platform}/{name}.lef")
    design = Design(tech)
    design.readDef(def_file)
    # The block lives only as long as the tech and design objects.
    return tech, design, design.getBlock()


def nearest_side(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def ring_boxes(net):
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getWireShapeType() == "RING":
                boxes.append(box)
    return boxes


def ring_segment(boxes, side):
    # The ring side that faces the pad: the outermost upright box for west and east, the outermost
    # flat one for north and south.
    upright = [box for box in boxes if box.getDY() > box.getDX()]
    flat = [box for box in boxes if box.getDX() >= box.getDY()]
    if side == "west":
        return min(upright, key=lambda box: box.xMin())
    if side == "east":
        return max(upright, key=lambda box: box.xMax())
    if side == "south":
        return min(flat, key=lambda box: box.yMin())
    return max(flat, key=lambda box: box.yMax())


def feed_points(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    points = {net: [] for net in SUPPLY_NETS}
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        net_name = SUPPLY_PADS.get(inst.getMaster().getName())
        if net_name is None:
            continue
        pad = inst.getBBox()
        side = nearest_side(pad, die)
        segment = ring_segment(ring_boxes(block.findNet(net_name)), side)
        if side in ("west", "east"):
            x = (segment.xMin() + segment.xMax()) / 2
            y = min(max((pad.yMin() + pad.yMax()) / 2, segment.yMin()), segment.yMax())
            width = segment.getDX()
        else:
            x = min(max((pad.xMin() + pad.xMax()) / 2, segment.xMin()), segment.xMax())
            y = (segment.yMin() + segment.yMax()) / 2
            width = segment.getDY()
        points[net_name].append({
            "pad": inst.getName(),
            "side": side,
            "layer": segment.getTechLayer().getName(),
            "x": round(x / units, 3),
            "y": round(y / units, 3),
            "width": width / units,
        })
    return points


def toml_lines(points):
    lines = []
    for net, rows in points.items():
        items = ", ".join(f'["{row["layer"]}", {row["x"]}, {row["y"]}]' for row in rows)
        lines.append(f"sources.{net} = [{items}]")
    return lines


def configured_sources(config_file):
    with open(config_file, "rb") as stream:
        config = tomllib.load(stream)
    return config.get("power", {}).get("sources", {})


def compare(points, configured):
    problems = []
    for net, rows in points.items():
        wanted = sorted((row["layer"], row["x"], row["y"]) for row in rows)
        given = sorted((entry[0], round(float(entry[1]), 3), round(float(entry[2]), 3))
                       for entry in configured.get(net, []))
        if wanted != given:
            problems.append(f"{net}: the configuration has {given}, the layout gives {wanted}")
    for net in configured:
        if net not in points:
            problems.append(f"{net}: the configuration feeds a net that has no supply pad")
    return problems


def main(argv):
    def_file, out_dir = argv[1], argv[2]
    tech, design, block = read_layout(def_file)
    points = feed_points(block)
    count = sum(len(rows) for rows in points.values())

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "sources.tsv"), "w") as table:
        table.write("net\tpad\tside\tlayer\tx_um\ty_um\twidth_um\n")
        for net, rows in points.items():
            for row in rows:
                table.write(f"{net}\t{row['pad']}\t{row['side']}\t{row['layer']}\t{row['x']}\t{row['y']}\t"
                            f"{row['width']}\n")
    for line in toml_lines(points):
        print(line)

    if count != EXPECTED_PADS:
        print(f"FAIL found {count} core supply pads, the chip has {EXPECTED_PADS}")
        return 1
    if len(argv) > 4 and argv[3] == "--check":
        problems = compare(points, configured_sources(argv[4]))
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            return 1
        print(f"power.sources in {argv[4]} match the {count} supply pads of {def_file}")
    return 0


sys.exit(main(sys.argv))
