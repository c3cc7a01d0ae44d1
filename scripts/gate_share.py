"""Share of a run's time in which each clock gate's enable is high, from the run's net activity and
the netlist that was simulated. Writes a table of the gates with their enable net and that share."""

import re
import sys

GATE_CELL = re.compile(r"^\s*(sg13g2_s?lgcp_\d)\s+(\S+)\s*\((.*?)\);", re.S | re.M)


def read_activity(path):
    duty = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*\{(.+)\}\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                duty[match.group(1)] = float(match.group(3))
    if not duty:
        raise SystemExit(f"FAIL no net activity in {path}")
    return duty


def main(activity_path, netlist_path, out_path):
    duty = read_activity(activity_path)
    text = open(netlist_path).read()
    rows = []
    for master, name, pins in GATE_CELL.findall(text):
        gate = re.search(r"\.GATE\(([^()]*)\)", pins)
        if not gate:
            print(f"FAIL {name} has no GATE connection")
            return 1
        net = gate.group(1).strip().lstrip("\\").strip()
        if net.startswith("1'b"):
            share = float(net[-1])
        elif net in duty:
            share = duty[net]
        else:
            print(f"FAIL the enable net {net} of {name} is not in the run's activity")
            return 1
        rows.append((name.lstrip("\\"), net, share))
    if not rows:
        print(f"FAIL no clock gate in {netlist_path}")
        return 1
    with open(out_path, "w") as stream:
        stream.write("gate\tenable_net\tshare_open\n")
        for name, net, share in sorted(rows):
            stream.write(f"{name}\t{net}\t{share:.4f}\n")
    print(f"gate share: {len(rows)} gates, written to {out_path}")
    return 0


sys.exit(main(*sys.argv[1:4]))
