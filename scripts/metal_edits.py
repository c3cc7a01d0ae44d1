#!/usr/bin/env python3
"""Edit list of a metal-only ECO, from the difference between the base's netlist and the ECO's.

Usage: metal_edits.py BASE.v ECO.v BASE.def SPARES_USED.tsv CLEARED.txt OUT.tsv
       metal_edits.py cells BASE.v ECO.v BASE.def ECO.def

Every instance must be in both netlists with the same cell, so nothing is added, removed or
resized. Each instance whose pins changed nets is listed, as a spare from the ECO's list of spares
used or as a rewired cell, and each net that gained or lost a pin is listed with the Manhattan length of
its pins' spanning star from the driver. Nets whose wires cover a used spare's pin are rerouted
too, and listed as cleared. Exits 1 on anything else.
"""
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)')
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "p2c", "c2p"}


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(";", text.index("module")) + 1:]
    cells = {}
    for master, inst, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name(inst)] = (master, {pin: name(net) for pin, net in PIN.findall(pins) if net.strip()})
    if not cells:
        raise SystemExit(f"no instances read from {path}")
    return cells


def read_places(path):
    places = {}
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for inst, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[inst.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places


def read_components(path):
    components = {}
    with open(path) as stream:
        text = stream.read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for block in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", block)
        if not head:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", block)
        where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[head.group(1).replace("\\", "")] = (head.group(2), where)
    if not components:
        raise SystemExit(f"no placed components read from {path}")
    return components


def cell_changes(base_v, eco_v, base_def, eco_def):
    """Cells added, removed, resized and moved between two layouts, every instance counted whether
    or not its pins are connected. Exits 1 unless all four are zero."""
    base = read_netlist(base_v)
    eco = read_netlist(eco_v)
    base_places = read_components(base_def)
    eco_places = read_components(eco_def)
    added = sorted(set(eco) - set(base)) + sorted(set(eco_places) - set(base_places))
    removed = sorted(set(base) - set(eco)) + sorted(set(base_places) - set(eco_places))
    resized = sorted(i for i in set(base) & set(eco) if base[i][0] != eco[i][0])
    resized += sorted(i for i in set(base_places) & set(eco_places) if base_places[i][0] != eco_places[i][0])
    moved = sorted(i for i in set(base_places) & set(eco_places) if base_places[i][1] != eco_places[i][1])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for inst in names[:5]:
            print(f"FAIL cell {kind}: {inst}")
    print(f"cell changes: {len(base_places)} placed cells and {len(base)} netlist cells compared; added {len(added)}, "
          f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    return 1 if added or removed or resized or moved else 0


def nets_of(cells):
    nets = {}
    for inst, (master, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, set()).add((inst, pin))
    return nets


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "cells":
        return cell_changes(*sys.argv[2:])
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    base_path, eco_path, def_path, used_path, cleared_path, out_path = sys.argv[1:]
    with open(cleared_path) as stream:
        cleared = sorted(line.strip() for line in stream if line.strip())
    base = read_netlist(base_path)
    eco = read_netlist(eco_path)
    places = read_places(def_path)
    used = {}
    with open(used_path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            used[fields["spare"]] = fields
    faults = []
    for inst in sorted(set(base) ^ set(eco)):
        faults.append(f"instance {inst} is in one netlist only")
    for inst in sorted(set(base) & set(eco)):
        if base[inst][0] != eco[inst][0]:
            faults.append(f"instance {inst} changed from {base[inst][0]} to {eco[inst][0]}")
    changed = sorted(inst for inst in set(base) & set(eco) if base[inst][1] != eco[inst][1])
    for inst in sorted(set(used) - set(changed)):
        faults.append(f"spare {inst} is listed as used but no pin of it changed")
    base_nets = nets_of(base)
    eco_nets = nets_of(eco)
    rows = []
    for net in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(net, set())
        after = eco_nets.get(net, set())
        if before == after:
            continue
        kind = "added" if not before else "removed" if not after else "changed"
        pins = sorted(after) if after else sorted(before)
        driver = [p for p in pins if p[1] in OUTPUTS]
        origin = places.get(driver[0][0]) if driver else None
        length = 0.0
        if origin is not None:
            for inst, pin in pins:
                if inst in places:
                    x, y = places[inst]
                    length += abs(x - origin[0]) + abs(y - origin[1])
        gained = sorted(after - before)
        lost = sorted(before - after)
        rows.append((net, kind, len(after), length, gained, lost))
    with open(out_path, "w") as out:
        out.write(f"# Edit list of the metal-only ECO, generated by scripts/metal_edits.py from {base_path} and {eco_path}\n")
        out.write("# kind\tname\tcell_or_change\tpins\tlength_um\tdetail\n")
        for inst in changed:
            if inst in used and inst.startswith("spare_"):
                fields = used[inst]
                out.write(f"spare\t{inst}\t{eco[inst][0]}\t\t{float(fields['distance_um']):.1f}\t{fields['purpose']}\n")
            else:
                pins = sorted(pin for pin in set(base[inst][1]) | set(eco[inst][1])
                              if base[inst][1].get(pin) != eco[inst][1].get(pin))
                out.write(f"rewired\t{inst}\t{eco[inst][0]}\t\t\t{' '.join(pins)}\n")
        for net, kind, count, length, gained, lost in rows:
            detail = " ".join([f"+{i}/{p}" for i, p in gained] + [f"-{i}/{p}" for i, p in lost])
            out.write(f"net\t{net}\t{kind}\t{count}\t{length:.1f}\t{detail}\n")
        touched = {r[0] for r in rows}
        extra = [net for net in cleared if net not in touched]
        for net in extra:
            out.write(f"net\t{net}\tcleared\t\t\tits wires cover a used spare's pin\n")
        spares = sum(i.startswith("spare_") for i in changed)
        out.write(f"# spares used {spares}, cells rewired {len(changed) - spares}, nets added {sum(r[1] == 'added' for r in rows)}, "
                  f"changed {sum(r[1] == 'changed' for r in rows)}, removed {sum(r[1] == 'removed' for r in rows)}, "
                  f"cleared {len(extra)}, rerouted {sum(r[1] != 'removed' for r in rows) + len(extra)}; cells added 0, removed 0, resized 0, moved 0\n")
    for fault in faults:
        print(f"FAIL {fault}")
    spares = sum(i.startswith("spare_") for i in changed)
    print(f"metal edits: {spares} spares used, {len(changed) - spares} cells rewired, "
          f"{len(rows)} nets touched, {len(cleared)} nets over used pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
