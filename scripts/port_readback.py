"""Hand-off Liberty views against the flat timing of the same layout, port by port at each corner."""

import csv
import glob
import os
import re
import sys

# The Liberty holds each pad net as a pin capacitance and its arcs as tables. At the slow corner it
# reads up to 10 ps pessimistic against the flat timing.
CLOCK_TO_OUTPUT_PS = 15.0
# The layout's reports print two decimals.
FLOW_REPORT_NS = 0.006
SIGNOFF_CORNERS = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}
# Sign-off times each corner with these RC corners, and so do the views and the flat sessions.
RC_CORNERS = {"slow": "max", "typical": "nom", "fast": "min"}
# ports under set_max_delay -ignore_clock_latency alone
BOUND_PORTS = ("host_ready", "link_hold", "rst_n")
BOUND_REASON = ("the Liberty counts the arc from the clock pin, so the clock tree's latency is inside its figure, "
                "while the bound leaves the latency out")


class Unreadable(Exception):
    pass


def read_ports(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as stream:
        rows = list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))
    if not rows or "hold_clock_ns" not in rows[0]:
        raise Unreadable(f"{path} holds no port table")
    ports = {}
    for row in rows:
        for side in ("setup", "hold"):
            for key in (f"{side}_ns", f"{side}_data_ns", f"{side}_clock_ns"):
                row[key] = None if row[key] == "-" else float(row[key])
        ports[row["port"]] = row
    return ports


def timed_on(path):
    """The SPEF named on the first line of a flat session's table"""
    with open(path) as stream:
        match = re.search(r" with (\S+\.spef)$", stream.readline().strip())
    if not match:
        raise Unreadable(f"{path} names no SPEF on its first line")
    return match.group(1)


def clock_to_output(ports, port, side):
    figures = [ports[port][f"{side}_data_ns"], ports[port][f"{side}_clock_ns"]]
    return None if None in figures else figures[0] - figures[1]


def flow_port_slacks(path):
    """Slack of each output port in the out_clk end tables of a layout timing report"""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    slacks = {"setup": {}, "hold": {}}
    side = None
    with open(path) as stream:
        for line in stream:
            heading = re.match(r"^(max_delay/setup|min_delay/hold) group (\S.*)$", line)
            if heading:
                side = ("setup" if heading.group(1).startswith("max") else "hold") if heading.group(2) == "out_clk" else None
                continue
            row = re.match(r"^(\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)", line)
            if side and row:
                slacks[side][row.group(1)] = float(row.group(2))
    if not slacks["setup"] or not slacks["hold"]:
        raise Unreadable(f"{path} has no out_clk port table for setup and hold")
    return slacks


def signoff_paths(path):
    """Port paths of a sign-off timing report: side, port, slack, data and clock figures"""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as stream:
        blocks = stream.read().split("\nStartpoint: ")
    paths = []
    for block in blocks:
        start = re.match(r"^(?:Startpoint: )?(\S+)(?: \((input port)?)?", block)
        end = re.search(r"^Endpoint: (\S+)(?: \((output port)?)?", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and kind and slack):
            continue
        side = "setup" if kind.group(1) == "max" else "hold"
        if end.group(2):
            port = end.group(1)
        elif start.group(2):
            port = start.group(1)
        else:
            continue
        data = clock = None
        arrival = re.search(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        if end.group(2) and arrival:
            launch = [row for row in path_rows(block[:arrival.start()]) if row[2].startswith("clock ")]
            capture = path_rows(block[arrival.end():])
            pin = [row for row in capture if re.match(r"[\^v] out_clk \(out\)", row[2])]
            network = [row for row in capture if row[2].startswith("clock network delay")]
            if launch and capture and capture[0][2].startswith("clock ") and (pin or network):
                data = float(arrival.group(1)) - launch[0][1]
                clock = pin[-1][1] - capture[0][1] if pin else network[0][0]
        paths.append((side, port, float(slack.group(1)), data, clock))
    if not paths:
        raise Unreadable(f"{path} holds no port path")
    return paths


def path_rows(text):
    """Delay, time and description of each line of a path report"""
    rows = []
    for line in text.splitlines():
        row = re.match(r"^\s*(?:-?[0-9.]+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([^\d\s-].*)$", line)
        if row:
            rows.append((float(row.group(1)), float(row.group(2)), row.group(3)))
    return rows


def sign(value):
    return "+" if value >= 0 else "-"


def compare_corner(corner, readback_dir, layout_dir, signoff_dir, out, reports_at_corner=False, judge_bounds=False):
    faults = []
    model = read_ports(os.path.join(readback_dir, f"model_{corner}.tsv"))
    flat = read_ports(os.path.join(readback_dir, f"flat_{corner}.tsv"))
    nominal = read_ports(os.path.join(readback_dir, f"nominal_{corner}.tsv"))
    if sorted(model) != sorted(flat):
        faults.append(f"ports differ: {sorted(set(model) ^ set(flat))}")
    for name, want in ((f"flat_{corner}.tsv", f"zsr_chip_{RC_CORNERS[corner]}.spef"), (f"nominal_{corner}.tsv", "zsr_chip_nom.spef")):
        spef = timed_on(os.path.join(readback_dir, name))
        if spef != want:
            faults.append(f"{name} is timed on {spef}, not on {want}")

    # setup and hold by port
    judged = {"setup": 0, "hold": 0}
    bounds = []
    out.write(f"\n{corner} corner\n")
    out.write(f"{'port':<14} {'side':<6} {'Liberty':>9} {'flat':>9} {'difference':>11}\n")
    for port in sorted(set(model) & set(flat), key=natural):
        for side in ("setup", "hold"):
            mine, theirs = model[port][f"{side}_ns"], flat[port][f"{side}_ns"]
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                faults.append(f"{port} {side}: timed in one view only")
                continue
            if "bound" in (model[port][f"{side}_by"], flat[port][f"{side}_by"]):
                bounds.append((port, side, mine, theirs))
                continue
            judged[side] += 1
            if sign(mine) != sign(theirs):
                faults.append(f"{port} {side}: Liberty {mine:+.4f} ns, flat {theirs:+.4f} ns")
            out.write(f"{port:<14} {side:<6} {mine:>+9.4f} {theirs:>+9.4f} {mine - theirs:>+11.4f}\n")
    for side in ("setup", "hold"):
        if not judged[side]:
            faults.append(f"no port is timed for {side} against a clock")

    # clock-to-output against out_clk: data arrival less the out_clk latency that captures it
    offsets = {"setup": [], "hold": []}
    for port in sorted(set(model) & set(flat), key=natural):
        for side in ("setup", "hold"):
            figures = [model[port][f"{side}_data_ns"], model[port][f"{side}_clock_ns"],
                       flat[port][f"{side}_data_ns"], flat[port][f"{side}_clock_ns"]]
            if None in figures:
                continue
            offset = 1e3 * ((figures[0] - figures[1]) - (figures[2] - figures[3]))
            offsets[side].append((offset, port, figures[0] - figures[1], figures[2] - figures[3]))
            if abs(offset) > CLOCK_TO_OUTPUT_PS:
                faults.append(f"{port} {side}: clock-to-output against out_clk {figures[0] - figures[1]:.4f} ns "
                              f"in the Liberty, {figures[2] - figures[3]:.4f} ns flat")
    for side, label in (("setup", "late"), ("hold", "early")):
        if not offsets[side]:
            faults.append(f"no output has a {label} clock-to-output against out_clk")
            continue
        values = [entry[2] for entry in offsets[side]]
        differences = [entry[0] for entry in offsets[side]]
        out.write(f"clock-to-output against out_clk, {label}: Liberty {min(values):.4f} to {max(values):.4f} ns, "
                  f"Liberty less flat {min(differences):+.1f} to {max(differences):+.1f} ps over "
                  f"{len(values)} outputs (limit {CLOCK_TO_OUTPUT_PS:.0f} ps)\n")

    # What the corner's RC moves in the flat timing, against the nominal RC
    for side, label in (("setup", "late"), ("hold", "early")):
        moves = [1e3 * (clock_to_output(flat, port, side) - clock_to_output(nominal, port, side))
                 for port in flat if port in nominal
                 and None not in (clock_to_output(flat, port, side), clock_to_output(nominal, port, side))]
        if moves:
            out.write(f"flat clock-to-output against out_clk, {label}: {RC_CORNERS[corner]} RC less nominal "
                      f"{min(moves):+.1f} to {max(moves):+.1f} ps over {len(moves)} outputs\n")

    # The layout's own report, at the nominal RC, or at the corner's where the release's timing view
    # scales it as sign-off does. That view loads each pad with the bond pad's whole range from
    # sdc/pad_load.sdc (0.155 pF for setup, 0.085 pF for hold) where the SPEF holds its nominal 0.12 pF,
    # so there the report may read less slack than the flat session, and never more.
    report = os.path.join(layout_dir, f"final_timing_func_{corner}.rpt")
    reported = flow_port_slacks(report)
    held, session = (flat, f"{RC_CORNERS[corner]} RC flat session") if reports_at_corner else (nominal, "nominal flat session")
    agree = 0
    below = []
    for side in ("setup", "hold"):
        for port, slack in reported[side].items():
            if port not in held or held[port][f"{side}_ns"] is None:
                faults.append(f"{port} {side}: in {os.path.basename(report)}, not in the {session}")
                continue
            apart = held[port][f"{side}_ns"] - slack
            if reports_at_corner and -FLOW_REPORT_NS <= apart:
                below.append(apart)
            elif abs(apart) > FLOW_REPORT_NS:
                faults.append(f"{port} {side}: {session} {held[port][f'{side}_ns']:+.4f} ns, "
                              f"{os.path.basename(report)} {slack:+.2f} ns")
            else:
                agree += 1
            if port in model and model[port][f"{side}_ns"] is not None and sign(model[port][f"{side}_ns"]) != sign(slack):
                faults.append(f"{port} {side}: Liberty {model[port][f'{side}_ns']:+.4f} ns, "
                              f"{os.path.basename(report)} {slack:+.2f} ns")
    if reports_at_corner:
        if below:
            out.write(f"{os.path.basename(report)}: {len(below)} output slacks, each at most {FLOW_REPORT_NS} ns above the "
                      f"{session}, {1e3 * min(below):+.1f} to {1e3 * max(below):+.1f} ps below it with the bond pad's range\n")
    else:
        out.write(f"{os.path.basename(report)}: {agree} output slacks, each within {FLOW_REPORT_NS} ns of the {session}\n")

    # the sign-off command's paths at the ports
    prefix = SIGNOFF_CORNERS[corner]
    folders = sorted(glob.glob(os.path.join(signoff_dir, prefix + "*")))
    if len(folders) != 1:
        raise Unreadable(f"{signoff_dir} has {len(folders)} folders of the {corner} corner")
    paths = signoff_paths(os.path.join(folders[0], "setup.rpt")) + signoff_paths(os.path.join(folders[0], "hold.rpt"))
    seen = 0
    apart = {"setup": [], "hold": []}
    signoff_bounds = {}
    for side, port, slack, data, clock in paths:
        if port not in model or model[port][f"{side}_ns"] is None:
            continue
        mine = model[port][f"{side}_ns"]
        bound = model[port][f"{side}_by"] == "bound"
        note = ", bound only" if bound else ""
        if data is not None and model[port][f"{side}_data_ns"] is not None:
            offset = 1e3 * ((model[port][f"{side}_data_ns"] - model[port][f"{side}_clock_ns"]) - (data - clock))
            note += f", clock-to-output against out_clk {data - clock:.4f} ns, Liberty less sign-off {offset:+.1f} ps"
            apart[side].append(offset)
        out.write(f"sign-off {os.path.basename(folders[0])} {side} {port}: {slack:+.4f} ns, Liberty {mine:+.4f} ns{note}\n")
        if bound:
            signoff_bounds[(port, side)] = min(slack, signoff_bounds.get((port, side), slack))
            continue
        seen += 1
        if sign(mine) != sign(slack):
            faults.append(f"{port} {side}: Liberty {mine:+.4f} ns, sign-off {slack:+.4f} ns")
    if not seen:
        faults.append(f"the sign-off reports of {corner} hold no port path timed against a clock")
    # Sign-off reads another revision of the cell Liberty and leaves the pad nets out, so this is
    # shown and not judged.
    for side, label in (("setup", "late"), ("hold", "early")):
        if apart[side]:
            out.write(f"clock-to-output against out_clk, {label}: Liberty less sign-off {min(apart[side]):+.1f} to "
                      f"{max(apart[side]):+.1f} ps over {len(apart[side])} outputs in the sign-off reports, not judged\n")

    # Ports under a bare set_max_delay -ignore_clock_latency count from the clock pin in the Liberty,
    # so the tree's latency comes on top of the bound there. The flat timing alone can judge them.
    if not judge_bounds:
        for port, side, mine, theirs in bounds:
            out.write(f"bound only, not judged: {port} {side} Liberty {mine:+.4f} ns, flat {theirs:+.4f} ns\n")
        return faults
    judged_bounds = set()
    for port, side, mine, theirs in bounds:
        if flat[port][f"{side}_by"] != "bound":
            faults.append(f"{port} {side}: bounded in the Liberty, timed against a clock flat")
            continue
        judged_bounds.add(port)
        verdict = "PASS" if theirs >= 0 else "FAIL"
        signoff = signoff_bounds.get((port, side))
        seen_by = f", sign-off {signoff:+.4f} ns" if signoff is not None else ""
        out.write(f"bound {port} {side}: flat {theirs:+.4f} ns {verdict}{seen_by}, Liberty {mine:+.4f} ns not judged\n")
        if theirs < 0:
            faults.append(f"{port} {side}: the flat timing misses its bound by {-theirs:.4f} ns")
    missing = sorted(set(BOUND_PORTS) - judged_bounds)
    if missing:
        faults.append(f"no bound judged on {', '.join(missing)}")
    out.write(f"bounds are judged on the flat timing alone: {BOUND_REASON}\n")
    return faults


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main(*args):
    options = [arg for arg in args if arg.startswith("--")]
    args = [arg for arg in args if not arg.startswith("--")]
    known = ("--reports-at-corner", "--judge-bounds")
    if len(args) < 4 or any(corner not in SIGNOFF_CORNERS for corner in args[3:]) or set(options) - set(known):
        print(f"usage: port_readback.py [{'] ['.join(known)}] READBACK_DIR LAYOUT_DIR SIGNOFF_FUNC_DIR "
              f"{{{' '.join(SIGNOFF_CORNERS)}}}...")
        return 1
    readback_dir, layout_dir, signoff_dir, *corners = args
    failed = 0
    for corner in corners:
        try:
            faults = compare_corner(corner, readback_dir, layout_dir, signoff_dir, sys.stdout,
                                    reports_at_corner="--reports-at-corner" in options,
                                    judge_bounds="--judge-bounds" in options)
        except Unreadable as problem:
            faults = [str(problem)]
        for fault in faults:
            print(f"FAIL {corner} {fault}")
        print(f"{'FAIL' if faults else 'PASS'} {corner}: Liberty read-back against the flat timing")
        failed += bool(faults)
    return 1 if failed else 0


sys.exit(main(*sys.argv[1:]))
