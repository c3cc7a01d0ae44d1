"""The SRAM clock's lead over the core registers in a final clock report, held to its range."""

import sys

LEAST_NS = 0.9
MOST_NS = 1.0


def main(report):
    advance = None
    in_sram = False
    with open(report) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["SRAM"]:
                in_sram = True
                continue
            if in_sram and len(fields) == 7 and fields[0] == "core_clk":
                advance = float(fields[6])
                corner = fields[1]
                break
    if advance is None:
        print(f"FAIL no SRAM row of core_clk in {report}")
        return 1
    verdict = "PASS" if LEAST_NS <= advance <= MOST_NS else "FAIL"
    print(f"{verdict} SRAM clock lead at {corner}: {advance:.3f} ns (range {LEAST_NS} to {MOST_NS} ns)")
    return 0 if verdict == "PASS" else 1


sys.exit(main(sys.argv[1]))
