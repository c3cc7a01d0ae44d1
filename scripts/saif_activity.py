"""Net activity of a simulation's SAIF as a Tcl table of transitions per ns and duty."""

import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) (fs|ps|ns|us)\)")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def main(saif_file, tcl_file, expected_ns=None):
    duration = None
    tick_ns = None
    rows = []
    with open(saif_file) as saif:
        for line in saif:
            line = line.strip()
            match = NET.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                high, toggles = int(match.group(3)), int(match.group(5))
                rows.append((name, toggles, high))
                continue
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
                continue
            match = TIMESCALE.match(line)
            if match:
                tick_ns = int(match.group(1)) * UNIT_NS[match.group(2)]

    if not duration or tick_ns is None or not rows:
        print(f"FAIL {saif_file} has no duration, time scale or nets")
        return 1

    window_ns = duration * tick_ns
    if expected_ns is not None and abs(window_ns - float(expected_ns)) > 1e-3 * float(expected_ns):
        print(f"FAIL {saif_file} covers {window_ns:.0f} ns, the window is {float(expected_ns):.0f} ns")
        return 1
    with open(tcl_file, "w") as tcl:
        tcl.write(f"set activity_window_ns {window_ns:.3f}\n")
        tcl.write("set activity_nets {\n")
        for name, toggles, high in rows:
            tcl.write(f"  {{{name}}} {toggles / window_ns:.6g} {high / duration:.6g}\n")
        tcl.write("}\n")
    print(f"{len(rows)} nets over {window_ns:.0f} ns from {saif_file}")
    return 0


sys.exit(main(*sys.argv[1:4]))
