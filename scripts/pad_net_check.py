"""Capacitance of every pad net in hand-off SPEF files against the bond pad's physical range."""

import re
import sys

BOND_PAD = "bondpad_70x70"
# Bond pad stack over the field oxide: 89 fF of area (+-16%), 22 fF of edges (+-50%), and up to 15 fF
# to the neighbouring pads and the pad cell's rails.
LEAST_PF = 0.085
MOST_PF = 0.155


def pad_nets(path):
    """Name and capacitance in pF of each net that reaches a bond pad"""
    with open(path) as stream:
        text = stream.read()
    unit = re.search(r"^\*C_UNIT (\S+) (PF|FF)$", text, re.M)
    if not unit:
        raise ValueError(f"{path} has no *C_UNIT line")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3)
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*D_NET", 1)[0], re.M))
    nets = {}
    for block in text.split("\n*D_NET ")[1:]:
        if not re.search(rf"^\*I \S+ \S+ \*D {BOND_PAD}$", block, re.M):
            continue
        net, total = block.split("\n", 1)[0].split()[:2]
        nets[names.get(net.lstrip("*"), net)] = float(total) * scale
    return nets


def main(paths):
    faults = 0
    for path in paths:
        try:
            nets = pad_nets(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            faults += 1
            continue
        if not nets:
            print(f"FAIL {path}: no net reaches a {BOND_PAD}")
            faults += 1
            continue
        outside = {name: cap for name, cap in nets.items() if not LEAST_PF <= cap <= MOST_PF}
        low, high = min(nets.values()), max(nets.values())
        verdict = "FAIL" if outside else "PASS"
        print(f"{verdict} {path}: {len(nets)} pad nets, {low:.4f} to {high:.4f} pF (range {LEAST_PF} to {MOST_PF} pF)")
        for name in sorted(outside)[:5]:
            print(f"  {name} {outside[name]:.4f} pF")
        faults += bool(outside)
    return 1 if faults else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: pad_net_check.py SPEF...")
    sys.exit(main(sys.argv[1:]))
