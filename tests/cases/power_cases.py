"""Broken inputs for the power checks: a stale feed point, a lost supply pad, a load on a missing cell,
parasitics that miss a clock net, and tables over the limits."""

import os
import re
import sys


GAP_NET = "clknet_leaf_0_u_core__1708_"


def drop_net(spef_file, net, out_file):
    with open(spef_file) as stream:
        text = stream.read()
    match = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    if not match:
        return False
    start = text.find(f"\n*D_NET {match.group(1)} ")
    end = text.find("*END\n", start)
    if start < 0 or end < 0:
        return False
    with open(out_file, "w") as stream:
        stream.write(text[:start + 1] + text[end + len("*END\n"):])
    return True


def main(config_file, def_file, out_dir, spef_file):
    os.makedirs(out_dir, exist_ok=True)

    # a VDD feed point 50 um off its pad
    with open(config_file) as stream:
        config = stream.read()
    moved, count = re.subn(r'(sources\.VDD = \[\["\w+", )([0-9.]+)',
                           lambda match: f"{match.group(1)}{float(match.group(2)) + 50.0}", config, count=1)
    if count != 1:
        print(f"FAIL {config_file} has no VDD feed point to move")
        return 1
    with open(os.path.join(out_dir, "stale_sources.toml"), "w") as stream:
        stream.write(moved)

    # one core VDD pad swapped for a pad-ring supply pad
    with open(def_file) as stream:
        layout = stream.read()
    swapped, count = re.subn(r"(- pad_vdd_\w+ )sg13g2_IOPadVdd ", r"\1sg13g2_IOPadIOVdd ", layout, count=1)
    if count != 1:
        print(f"FAIL {def_file} has no core VDD pad")
        return 1
    with open(os.path.join(out_dir, "lost_pad.def"), "w") as stream:
        stream.write(swapped)

    # drop over the limit, and a drop taken at the workload's own power
    with open(os.path.join(out_dir, "ir_over.tsv"), "w") as stream:
        stream.write("net\tscale\tworst_drop_mv\tworst_drop_pct\nVDD\t1.25\t10.000\t0.926\nVSS\t1.25\t25.920\t2.400\n")
    with open(os.path.join(out_dir, "ir_unscaled.tsv"), "w") as stream:
        stream.write("net\tscale\tworst_drop_mv\tworst_drop_pct\nVDD\t1.00\t10.000\t0.926\nVSS\t1.00\t8.000\t0.741\n")

    # parasitics without one clock net of the layout
    if not drop_net(spef_file, GAP_NET, os.path.join(out_dir, "spef_gap.spef")):
        print(f"FAIL {spef_file} has no net {GAP_NET}")
        return 1

    # a load on a cell that the layout lacks
    os.makedirs(os.path.join(out_dir, "ir_unknown"), exist_ok=True)
    with open(os.path.join(out_dir, "ir_unknown", "instance_power.tsv"), "w") as stream:
        stream.write("instance\tpower_w\nu_core/u_scanner/no_such_cell\t1e-4\n")

    # standard cells at a fifth of full load between frames
    with open(os.path.join(out_dir, "idle_busy.tsv"), "w") as stream:
        stream.write("class\tpower_mw\ncells\t1.0000\nmacros\t0.5000\npads\t7.0000\n")
    with open(os.path.join(out_dir, "full_load.tsv"), "w") as stream:
        stream.write("class\tpower_mw\ncells\t5.0000\nmacros\t4.0000\npads\t10.0000\n")
    return 0


sys.exit(main(*sys.argv[1:5]))
