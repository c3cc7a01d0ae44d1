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

![Placed layout](doc/images/zsr_chip_placed.png)

*Placed layout at commit 9ad453e: input pages north-west, output pages
south-east, logic between the channel mouths, pad ring with 71 pads.*

**Status: not signed off.** The figures below come from commit 9ad453e and
the runs recorded in `runs/`. The layout flow ends after placement and a
global-route trial; clock trees, routing, the GDS and the whole sign-off run
are open.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | bench, workload run |
| Setup and hold in func, capture and shift, slow and fast | clean | placed func -0.25 ns, capture met, shift met, ideal clocks; hold not repaired | placement, slow corner |
| Static IR drop, workload | 1.6% per rail (2% at 1.25 x) | not measured | open |
| Static IR drop, shift with random fill | 2% per rail at 1.25 x | not measured | open |
| Standard-cell power between frames | at most 15% of full load | not measured | open |
| Scan group balance | each within 5% of a quarter | chains not stitched | open |
| Hold buffers | under 8% of cell area | no hold repair yet | open |
| Core utilization at the start | 50% | 41.5% (44.1% placed) | floorplan, see `signoff/pending` |
| Placed cells | about 30,000 (estimate) | 17,289 placed, 12,207 synthesized | placement |
| Global route overflow | none | 0 | global-route trial |

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), the RTL and its reference model and
testbench, the constraints of the three modes, synthesis, the floorplan with
the pad ring and macro blocks, the power grid, scan flop replacement,
placement with setup sizing, and the checks that CI runs. The bench passes all
twelve runs, catches 29 of 30 drawn mutants and 19 of 20 control mutants, and
covers every RTL line and branch. The placed netlist is proved equal to the
RTL.

Open: scan group and chain stitching, clock trees with the early SRAM clock,
hold repair, routing, the GDS with seal ring and fill, the decks, power and IR
analysis, and the whole sign-off run. Items that fail stand in
`signoff/pending`.

## Use

    make check      # the checks of every landing (about 10 minutes)
    make signoff    # the sign-off command on everything the flow builds
    make place      # synthesis through placement; make help lists the stages

`make check` runs the sign-off command's lock, design, bench and mutant
checks, the flow through placement and a global-route trial (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro, an unconnected supply or route overflow), the equivalence of the placed
netlist with the RTL, the early sign-off run on the placed layout, the
floorplan and layer check, and the tests that show each own check failing on
a bad input. `.ci/run` calls it.

The project needs the installed sign-off command `signoff`, which judges the
design, and the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
scripts' platform files in `$FLOW_HOME`. Builds go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `zsr_chip`, one module per file |
| `tb/` | reference model and self-checking chip testbench |
| `sdc/` | constraints by mode: `func`, `capture`, `shift`, and `flow` for the layout |
| `flow/` | layout stages and their settings |
| `tools/` | synthesis script, tool command lines, tool versions |
| `scripts/`, `tests/` | own checks and the tests that make them fail |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, review, integration notes |
| `runs/` | table and records of the runs |
