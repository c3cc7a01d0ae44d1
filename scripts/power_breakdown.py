#!/usr/bin/env python3
"""Standard-cell power between frames and at full load, by floor cell, unit and class."""

import argparse
import csv
import os
import re
import sys

FLOOR_LIMIT_W = 1e-7
SUM_TOLERANCE = 0.01
DETAIL_FIELDS = ["instance", "master", "class", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"]

UNITS = ["link_receiver", "link_fifo", "page_writer", "config_bank", "scanner", "compactor", "run_length_coder",
         "input_bank", "output_bank", "clock root and divider", "synchronizers and resets", "test control", "spares",
         "other"]
DATA_UNITS = UNITS[:9]
CLASSES = ["clock tree buffers", "clock gates", "clock root multiplexers", "register clock pins",
           "register data and internal", "combinational cells", "leakage"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"sg13g2_s?lgcp")
ROOT_MUXES = {"u_core/u_core_root_mux/": "core root", "u_core/u_link_root_mux/": "link root"}
CLOCK_PORTS = {"core_clk": "clock root and divider", "link_clk": "clock root and divider", "test_clk": "test control"}


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# inputs
def read_summary(run):
    path = os.path.join(run, "power.tsv")
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0] != ["class", "power_mw"]:
        raise Fault(f"{path}: unexpected header {rows[:1]}")
    totals = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            totals[row[0]] = float(row[1]) * 1e-3
        except (IndexError, ValueError):
            raise Fault(f"{path} line {number}: unparsed row {row}")
    for key in ("cells", "macros"):
        if key not in totals:
            raise Fault(f"{path} has no {key} row")
    return totals


def read_detail(run):
    path = os.path.join(run, "instance_detail.tsv")
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    detail = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != DETAIL_FIELDS:
            raise Fault(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(DETAIL_FIELDS):
                raise Fault(f"{path} line {number}: unparsed row, {len(fields)} fields")
            name, master, kind = fields[:3]
            if not name:
                raise Fault(f"{path} line {number}: row without an instance")
            if not master:
                raise Fault(f"{path} line {number}: instance {name} has no master")
            if kind not in ("cell", "macro", "pad"):
                raise Fault(f"{path} line {number}: instance {name} of unknown class '{kind}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[3:7])
                clock_pin = float(fields[7]) if fields[7] else None
            except ValueError:
                raise Fault(f"{path} line {number}: unparsed row for {name}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Fault(f"{path} line {number}: {name}'s parts do not add up to its total")
            key = plain(name)
            if key in detail:
                raise Fault(f"{path} line {number}: {name} listed twice")
            detail[key] = {"name": name, "master": master, "kind": kind, "leakage": leakage, "total": total,
                           "clock_pin": clock_pin}
    if not detail:
        raise Fault(f"{path} has no rows")
    return detail


def read_layout(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    masters = {}
    try:
        section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    except ValueError:
        raise Fault(f"{path} has no COMPONENTS section")
    for block in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", block)
        if head:
            masters[plain(head.group(1))] = head.group(2)
    clock_nets = set()
    try:
        section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    except ValueError:
        raise Fault(f"{path} has no NETS section")
    for block in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", block)
        if head and re.search(r"\+\s*USE\s+CLOCK\b", block):
            clock_nets.add(plain(head.group(1)))
    if not masters or not clock_nets:
        raise Fault(f"{path}: no components or no clock nets read")
    return masters, clock_nets


def split_terms(text):
    """Nets of a pin's expression: a name, a bit of a bus, or a concatenation of them."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    for term in re.findall(r"\\\S+(?:\s*\[\d+\])?|[^\s,]+", text):
        term = re.sub(r"\s+\[", "[", term)
        if re.fullmatch(r"\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+", term):
            nets.append(None)
        else:
            nets.append(plain(term))
    return nets


def read_netlist(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = text.find("module")
    if start < 0:
        raise Fault(f"{path} has no module")
    body = text[text.index(";", start) + 1:]
    cells = {}
    for statement in body.split(";"):
        head = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head or head.group(1) in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", head.group(3)):
            nets = split_terms(expression)
            if len(nets) == 1:
                pins[pin] = [nets[0]] if nets[0] else []
            else:
                pins[pin] = [net for net in nets if net]
        cells[plain(head.group(2))] = (head.group(1), pins)
    if not cells:
        raise Fault(f"no instances read from {path}")
    return cells


# clock network
def input_loads(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    return loads


def trace_clocks(cells, loads, clock_nets):
    """Clock cells and registers with the tree they hang from, traced from the clock pads and the
    two root multiplexers. Every net reached must be a clock net of the layout and every clock net
    of the layout must be reached, or the netlist is not the layout's."""
    trees = {}
    register_trees = {}
    roots = {}
    for prefix, label in ROOT_MUXES.items():
        found = [name for name in cells if name.startswith(prefix) and "X" in cells[name][1]]
        if len(found) != 1:
            raise Fault(f"expected one root multiplexer under {prefix}, found {len(found)}")
        roots[label] = found[0]

    reached = set()

    def walk(net, tree):
        if net not in clock_nets:
            raise Fault(f"net {net} of the {tree['label']} tree is no clock net in the layout")
        if net in reached:
            raise Fault(f"clock net {net} is reached twice")
        reached.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if BUFFER.match(master):
                trees[name] = tree
                for output in ("X", "Y"):
                    for child in pins.get(output, []):
                        walk(child, tree)
            elif GATE.match(master) and pin == "CLK":
                trees[name] = tree
                unit = gate_unit(name)
                for child in pins.get("GCLK", []):
                    walk(child, {"label": name, "net": child, "unit": unit, "link": tree["link"]})
            elif pin in CLOCK_PINS:
                register_trees[name] = tree

    pad_trees = {}
    for name, (master, pins) in cells.items():
        ports = pins.get("pad", [])
        if master.startswith("sg13g2_IOPad") and ports and ports[0] in CLOCK_PORTS:
            port = ports[0]
            for net in pins.get("p2c", []):
                tree = {"label": f"{port} pad", "net": net, "unit": CLOCK_PORTS[port], "link": port == "link_clk"}
                pad_trees[port] = tree
                walk(net, tree)
    if set(pad_trees) != set(CLOCK_PORTS):
        raise Fault(f"clock pads found for {sorted(pad_trees)}, expected {sorted(CLOCK_PORTS)}")

    root_nets = {}
    for label, name in roots.items():
        nets = cells[name][1]["X"]
        if not nets:
            raise Fault(f"{name} drives no net")
        root_nets[label] = nets[0]
        trees[name] = {"label": label, "net": nets[0], "unit": "clock root and divider", "link": label == "link root"}
        walk(nets[0], trees[name])
    missed = sorted(clock_nets - reached)
    if missed:
        raise Fault(f"{len(missed)} clock nets of the layout hang from no root or clock pad, such as {missed[0]}")
    return trees, register_trees, root_nets


def gate_unit(name):
    """A unit's gate and its clones, or a register-level gate inside a unit, belong to the unit."""
    match = re.match(r"u_core/u_(\w+?)(?:_group\d+)?_gate/", name) or re.match(r"u_core/u_(\w+?)/", name)
    if match and match.group(1) in DATA_UNITS:
        return match.group(1)
    return "clock root and divider"


def link_cone(cells, loads, link_sinks):
    """Combinational cells whose loads reach only link-domain registers, gates or trees."""
    state = {}

    def reach(name):
        if name in state:
            return state[name]
        state[name] = set()
        master, pins = cells[name]
        found = set()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    if load in link_sinks:
                        found.add(link_sinks[load])
                    elif load in sequential:
                        found.add(False)
                    else:
                        found |= reach(load)
        state[name] = found
        return found

    sequential = {name for name, (master, _) in cells.items()
                  if master.startswith(("sg13g2_IOPad", "RM_")) or re.match(r"sg13g2_(s?df|dl[lh]|s?lgcp)", master)}
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    link = set()
    for name in cells:
        if name in link_sinks or name in sequential:
            continue
        if reach(name) == {True}:
            link.add(name)
    return link


# classification
def name_unit(name):
    if re.match(r"spare_c\d+_", name):
        return "spares"
    match = re.match(r"u_core/u_(\w+?)/", name)
    if match and match.group(1) in DATA_UNITS:
        return match.group(1)
    if re.match(r"u_core/u_\w+_gate/", name):
        return gate_unit(name)
    if re.match(r"u_core/u_(core_root_mux|link_root_mux|clock_divider)/", name):
        return "clock root and divider"
    if re.match(r"u_core/u_\w+_(sync|release)/", name):
        return "synchronizers and resets"
    if re.match(r"u_core/u_test_control/|u_core/scan_lockup_|scan_enable_", name):
        return "test control"
    return "other"


def floor_item(name, kind):
    if kind == "clock root multiplexers":
        return "clock root multiplexer"
    if name.startswith("register_clock_delay_"):
        return "root delay buffer"
    if name.startswith("sram_clock"):
        return "SRAM clock tree"
    match = re.match(r"u_core/u_(\w+?)_group(\d+)_gate/", name)
    if match:
        return f"unit clock gate clone ({match.group(1)}, group {match.group(2)})"
    match = re.match(r"u_core/u_(\w+)_gate/", name)
    if match:
        return f"unit clock gate ({match.group(1)})"
    if kind == "clock gates":
        return f"register-level clock gate ({gate_unit(name)})"
    if kind == "clock tree buffers":
        return "clock tree buffer"
    if name.startswith("u_core/u_clock_divider/"):
        return "divider and out_clk"
    if re.match(r"u_core/(\S*/)?u_\w+_sync/", name):
        return "synchronizer"
    if name.startswith("u_core/u_test_control/"):
        return "test phase counter"
    return "other"


def classify(detail, trees, register_trees, link_comb):
    info = {}
    for key, row in detail.items():
        if row["kind"] != "cell":
            continue
        tree = trees.get(key)
        if tree:
            if any(key.startswith(prefix) for prefix in ROOT_MUXES):
                kind = "clock root multiplexers"
            elif GATE.match(row["master"]):
                kind = "clock gates"
            else:
                kind = "clock tree buffers"
            unit = gate_unit(key) if kind == "clock gates" else tree["unit"]
            link = tree["link"]
        elif row["clock_pin"] is not None:
            kind = "registers"
            tree = register_trees.get(key)
            unit = name_unit(key)
            link = bool(tree and tree["link"])
        else:
            kind = "combinational cells"
            unit = name_unit(key)
            link = key in link_comb
        clock = f"{tree['net']} ({tree['label']})" if tree else ""
        info[key] = {"kind": kind, "unit": unit, "link": link, "clock": clock, "item": floor_item(key, kind)}
    return info


def parts(row, kind):
    """A cell's power by class."""
    dynamic = row["total"] - row["leakage"]
    if kind == "registers":
        clock = row["clock_pin"] - row["leakage"]
        return {"register clock pins": clock, "register data and internal": dynamic - clock, "leakage": row["leakage"]}
    return {kind: dynamic, "leakage": row["leakage"]}


# tables
def uw(watts):
    return f"{watts * 1e6:.3f}"


def write_table(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")


def check_sum(table, column, rows, index, total, faults):
    """The column of a table's rows as written, against the cells' total of power.tsv."""
    found = sum(float(row[index]) for row in rows) * 1e-6
    if total <= 0.0 or abs(found - total) > SUM_TOLERANCE * total:
        faults.append(f"{table} {column}: rows add up to {found * 1e3:.4f} mW, power.tsv gives {total * 1e3:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("idle_run")
    parser.add_argument("load_run")
    parser.add_argument("layout")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    idle_total = read_summary(args.idle_run)
    load_total = read_summary(args.load_run)
    idle = read_detail(args.idle_run)
    load = read_detail(args.load_run)
    masters, clock_nets = read_layout(args.layout)
    cells = read_netlist(args.netlist)

    # The two runs and the layout must hold the same instances with the same masters.
    if set(idle) != set(load):
        only = sorted(set(idle) ^ set(load))
        raise Fault(f"the runs list different instances, such as {only[0]} ({len(only)} in all)")
    for key, row in idle.items():
        if masters.get(key) is None:
            raise Fault(f"instance {row['name']} of the detail table is not in the layout")
        if masters[key] != row["master"] or load[key]["master"] != row["master"]:
            raise Fault(f"instance {row['name']}: master {row['master']} in the detail table, {masters[key]} in the layout")
        if (row["clock_pin"] is None) != (load[key]["clock_pin"] is None):
            raise Fault(f"instance {row['name']} is a register in one run only")
    for key, (master, _) in cells.items():
        if masters.get(key) != master:
            raise Fault(f"netlist instance {key} of {master} is {masters.get(key)} in the layout")

    loads = input_loads(cells)
    trees, register_trees, root_nets = trace_clocks(cells, loads, clock_nets)
    link_sinks = {name: tree["link"] for name, tree in list(trees.items()) + list(register_trees.items())}
    for name, (master, _) in cells.items():
        if master.startswith("RM_"):
            link_sinks.setdefault(name, False)
    link_comb = link_cone(cells, loads, link_sinks)
    info = classify(idle, trees, register_trees, link_comb)
    os.makedirs(args.out_dir, exist_ok=True)
    faults = []

    # floor
    floor = sorted((key for key in info if idle[key]["total"] > FLOOR_LIMIT_W), key=lambda key: -idle[key]["total"])
    rest = [key for key in info if idle[key]["total"] <= FLOOR_LIMIT_W]
    rows = []
    for key in floor:
        kind = info[key]["kind"]
        rows.append([idle[key]["name"], idle[key]["master"], info[key]["item"], kind, info[key]["unit"],
                     "link" if info[key]["link"] else "core", info[key]["clock"], uw(idle[key]["total"]),
                     uw(load[key]["total"])])
    rows.append([f"{len(rest)} cells at or below 0.1 uW", "", "rest", "", "", "", "", uw(sum(idle[key]["total"] for key in rest)),
                 uw(sum(load[key]["total"] for key in rest))])
    write_table(os.path.join(args.out_dir, "floor.tsv"),
                ["instance", "master", "item", "class", "unit", "domain", "clock", "idle_uw", "load_uw"], rows)
    check_sum("floor", "idle", rows, 7, idle_total["cells"], faults)
    check_sum("floor", "load", rows, 8, load_total["cells"], faults)

    # units and classes, with the link domain's share
    sums = {}
    for key, entry in info.items():
        for run_name, run in (("idle", idle), ("load", load)):
            for kind, watts in parts(run[key], entry["kind"]).items():
                for table, row in (("units", entry["unit"]), ("classes", kind)):
                    for domain in ("all", "link") if entry["link"] else ("all",):
                        index = (table, row, run_name, domain)
                        sums[index] = sums.get(index, 0.0) + watts
    for table, first, names in (("units", "unit", UNITS), ("classes", "class", CLASSES)):
        rows = []
        for row in names:
            rows.append([row] + [uw(sums.get((table, row, run_name, domain), 0.0))
                                 for run_name in ("idle", "load") for domain in ("all", "link")])
        macros = ["macros, apart from the cells", uw(idle_total["macros"]), "", uw(load_total["macros"]), ""]
        write_table(os.path.join(args.out_dir, f"{table}.tsv"),
                    [first, "idle_uw", "idle_link_uw", "load_uw", "load_link_uw"], rows + [macros])
        check_sum(table, "idle", rows, 1, idle_total["cells"], faults)
        check_sum(table, "load", rows, 3, load_total["cells"], faults)

    for fault in faults:
        print(f"FAIL {fault}")
    clock_idle = sum(sums.get(("classes", row, "idle", "all"), 0.0) for row in CLASSES[:4])
    link_idle = sum(sums.get(("units", row, "idle", "link"), 0.0) for row in UNITS)
    print(f"power breakdown: {'FAIL' if faults else 'PASS'}, cells {idle_total['cells'] * 1e3:.4f} mW between frames and "
          f"{load_total['cells'] * 1e3:.4f} mW at full load, {len(floor)} cells over 0.1 uW hold "
          f"{sum(idle[key]['total'] for key in floor) * 1e3:.4f} mW of the floor, clock network and register clock pins "
          f"{clock_idle * 1e3:.4f} mW, link domain {link_idle * 1e3:.4f} mW, core root net {root_nets['core root']}, "
          f"link root net {root_nets['link root']}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"FAIL {fault}")
        print("power breakdown: FAIL")
        sys.exit(1)
