# Rawlinsa-ZSR

Rawlinsa-ZSR is a zero-suppressed readout chip for a photon-counting pixel
front-end, built in IHP SG13G2. It takes each detector frame's 12-bit counters
over a 24-lane link, buffers them a page of 4,096 at a time in twelve
256 x 64 SRAMs, keeps the counters above a threshold with a 16-wide scanner
and a compactor, and sends the hits to the host as run-length coded frames
with CRC-16 on a 16-bit output. The core runs at 137 MHz. The chip has 71 pads,
a seal ring and fill, and a staggered-shift scan: four groups of four chains
that shift on successive test clock edges, so that only a quarter of the
flops switch at once.

![Routed layout](doc/images/zsr_chip_final.png)

*Routed layout (`make final-picture`): input pages north-west, output pages
south-east, logic between the channel mouths, 71 pads with bond pads.*

**Status: not signed off, with one item open.** The sign-off command gives
SIGNOFF PASS on the final layout, and every own check passes but one, the
starting utilization of the floorplan (below). The figures come from the
whole sign-off run and the project's own checks at commit febe48c
(`make signoff`, run record "Whole sign-off runs", and `runs/signoff.csv`),
except the own IR rows, which were taken again on that layout after the own
analysis was corrected (run record "Power grid").

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold, func, capture and shift, slow and fast, 5% OCV | clean | worst setup +0.172 ns, worst hold +0.110 ns, 63 of 63 slack items | sign-off `slack` |
| Static IR drop, workload | 1.6% per rail at its power (2% at 1.25 x) | VDD 0.096%, VSS 0.075% (1.03 and 0.81 mV with 12.3 mW on the core rails) | sign-off `ir` |
| Static IR drop at 1.25 x power, func | 2% per rail | VDD 0.076%, VSS 0.066% | own, `make power-check` at commit 120b351 on the layout of febe48c |
| Static IR drop at 1.25 x power, shift with random fill | 2% per rail | VDD 0.072%, VSS 0.078% | own, `make power-check` at commit 120b351 on the layout of febe48c |
| Standard-cell power between frames | at most 15% of full load | 12.2% (0.85 mW idle, 6.97 mW full load) | own, `make power-check` |
| Scan group balance | each within 5% of a quarter | +0.3%, -0.4%, 0.0%, 0.0% (753, 748, 751, 751 of 3,003) | own, `make scan-check` |
| Scan shift through every chain | all 16 chains | 16 chains of 187 to 189, groups in turn | own, final netlist |
| Hold buffers | under 8% of cell area | 2.37% (761 cells, 7,842 of 331,172 um2) | own, `make power-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own, `make tm2-spacing` |
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | bench, workload run |
| Core utilization at the start | 50% | 41.5% (44.8% final, macros included) | floorplan, open |
| Placed cells | about 30,000 (estimate) | 18,517 placed, 12,270 synthesized | layout |

The SDC sets no clock-path slew limit, so the clock slew is judged only by
the sign-off command's own limit (150 ps at typical), which passes.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
(`doc/design_review.rst`), the RTL, its reference model and testbench, the
constraints of the three modes, synthesis, floorplan and pad ring, power grid
with a strap from every core supply pad, scan replacement, groups and chains,
placement, clock trees with the early SRAM clock, repair at both corners,
routing, GDS with seal ring and fill, the hand-off views (`make handoff`), and
the whole sign-off run. The bench passes all twelve runs and covers every RTL
line and branch, and its mutant runs catch 29 of 30 drawn mutants and 19 of 20
in control logic. Together with the shift guard bench, which watches every
SRAM macro through a random shift, they catch 30 of 30 and 19 of 20 (sign-off
lock, design, bench, mutant and coverage checks at commit 8aed9d2). The RTL
froze at commit f84e218. Later RTL changes need a reason from a report, a
review or a failing test.

Open, in `signoff/pending`: the starting utilization. The two macro blocks,
784 um tall and one above the other with 150 um between their channel mouths,
need a 1,799 um core, while 50% of the synthesized netlist and macros would be
1,639 um. The logic came out at less than half the first estimate, and
nothing was added to reach it. A tighter floorplan reached 48.3% but
overflowed at a channel mouth and lost 0.7 ns, so it was not kept (run
record "Starting utilization").

Known weaknesses: the equivalence checker cannot prove the scan groups' cloned
clock gates, so it reads the netlist with the clones folded back and the
clones are checked by structure and by the shift simulation only; the mutant
of the SRAM wrapper's shift guard is caught only by the shift guard bench,
which reaches inside the design and so counts in the mutant check but not at a
release; the own IR analysis reads 3 to 4 times the sign-off figure on the
same layout, and both are kept.

## Use

    make check      # the checks of every landing (about 3 minutes on 8 cores)
    make signoff    # the whole flow to GDS, the own checks, then the sign-off command (about 40 minutes)
    make help       # the stages

`make check` runs the sign-off command's lock, design, bench, mutant and
coverage checks, the flow through placement and a global-route trial (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply or route overflow), the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed layout,
the floorplan, layer and scan checks, and the tests that show each own check
failing on a bad input. `.ci/run` calls it.

The project needs the installed sign-off command `signoff`, which judges the
design, and the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
scripts' platform files in `$FLOW_HOME`. Builds go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `zsr_chip`, one module per file |
| `tb/` | reference model, self-checking chip testbench, SRAM shift watch |
| `sdc/` | constraints by mode: `func`, `capture`, `shift`, and `flow` for the layout |
| `flow/` | layout stages and their settings |
| `tools/` | synthesis script, tool command lines, tool versions |
| `scripts/`, `tests/` | own checks and the tests that make them fail |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, review, integration notes |
| `runs/` | table and records of the runs |
