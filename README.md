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

*Routed layout (`make final-picture`): five face-to-face SRAM pairs along the
north edge (input pages west, output pages east), the output pages' third
column lying along the south edge, the logic band between them, 71 pads with
bond pads.*

**Status: signed off, release 1.0 at commit e6eba70.** `make signoff` from a
clean checkout of commit e6eba70 gave SIGNOFF PASS, and every own check passed.
`signoff run signoff/zsr_chip.toml --release` on that build gave SIGNOFF PASS.
The figures below come from that run (run records "Whole sign-off runs" and
"Release 1.0", and `runs/signoff.csv`). At a release the mutant check counts
the chip bench alone (29 of 30, bar 85%), and the release DRC leaves out the
kit's extra rules for a design of this size.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold, func, capture and shift, slow and fast, 5% OCV | clean | worst setup +0.408 ns, worst hold +0.108 ns, 63 of 63 slack items | sign-off `slack` |
| Static IR drop, workload | 1.6% per rail at its power (2% at 1.25 x) | VDD 0.116% (1.26 mV), VSS 0.110% (1.18 mV) | sign-off `ir` |
| Static IR drop at 1.25 x power, func | 2% per rail | VDD 0.123%, VSS 0.116% | own, `make power-check` |
| Static IR drop at 1.25 x power, shift with random fill | 2% per rail | VDD 0.099%, VSS 0.094% | own, `make power-check` |
| Power, workload at the slow corner | | 23.2 mW (10.6 mW of it in the pads) | sign-off `power` |
| Standard-cell power between frames | at most 15% of full load | 13.1% (0.93 mW idle, 7.10 mW full load) | own, `make power-check` |
| Scan group balance | each within 5% of a quarter | +0.3%, +0.2%, -0.2%, -0.2% (753, 752, 749, 749 of 3,003) | own, `make scan-check` |
| Scan shift through every chain | all 16 chains | 16 chains of 187 to 189, groups in turn, 948 test_clk edges | own, final netlist |
| Hold buffers | under 8% of cell area | 1.39% (463 cells, 4,699 of 337,415 um2) | own, `make power-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own, `make tm2-spacing` |
| DRC and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | sign-off `goals`, workload run |
| Core utilization at the start | 50% | 49.8% at the floorplan (1,644.3 um core), 53.8% final | floorplan check |
| Die area | at most 6.15 mm2 | 6.06 mm2 (2,460.8 um square) | sign-off `goals` |
| Placed cells | about 30,000 (estimate) | 18,494 placed, 12,270 synthesized | sign-off `placement`, `size` |

The IR maps of both rails in both modes are in `doc/images` (`ir_func_VDD.png`
and the like) and in `handoff/`.

The SDC sets no clock-path slew limit, so the clock slew is judged only by
the sign-off command's own limit (150 ps at typical), which passes (56 ps).

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
with three rounds of findings (`doc/design_review.rst`), the RTL, its
reference model and testbench, the constraints of the three modes, synthesis,
the floorplan at 50% starting utilization with a pad ring that sets a
2,460.8 um die, a power grid with a TopMetal1 strap pair down every SRAM
channel, scan replacement, groups and chains, placement, clock trees with the
early SRAM clock, repair at both corners, routing, a timing ECO with a setup
round in each test mode, GDS with seal ring and fill, the hand-off views
(committed in `handoff/` and compared with each rebuild), the Liberty
read-back, the integration notes (`doc/integration.rst`), eight planted faults
of the chip's own requirements, each caught, and the whole sign-off run.

The bench passes all twelve runs and covers every RTL line and branch. Its
mutant runs, with the shift guard bench that watches every SRAM macro through
a random shift, catch 30 of 30 drawn mutants and 19 of 20 in control logic.
The RTL froze at commit f84e218. Later RTL changes need a reason from a
report, a review or a failing test.

Open: nothing in `signoff/pending`. Known weaknesses:

- The equivalence checker cannot prove the scan groups' cloned clock gates, so
  it reads the netlist with the clones folded back, and the clones are checked
  by structure and by the shift simulation only.
- The shift guard mutant is caught only by the shift guard bench, which
  reaches inside the design, so it counts in the mutant check but not at a
  release. The control mutant that inverts the start condition of the
  scanner's threshold load survives every run. It is equivalent: a copy of
  the scanner with it runs beside the design scanner in `make check` with no
  difference at any output, while two planted changes are caught, and
  `make mutant-proof` proves the page writer's part of the argument (run
  record "Threshold mutant"). The scanner's part is not proved.
- The own IR analysis now solves the grid as the sign-off command does (run
  record "Power grid"), but its own load puts less power on the clock
  buffers, so its figure at 1.25 times (0.123% on VDD) is close to the
  sign-off's at 1.0 times (0.116%). Both are kept, and both are far under
  the limit. The shift target rests on the own analysis alone.
- The Liberty views use the nominal extraction at every corner, and have no
  capture or shift view (run record "Hand-off views").
- No run covers the power-up order of `VDD` and `IOVDD`.

## Use

    make check      # the checks of every landing (about 3 minutes on 8 cores)
    make signoff    # the whole flow to GDS, the own checks, then the sign-off command (about 40 minutes on 8 cores)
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
| `handoff/` | hand-off views of the final layout: LEF, Liberty, SDC, scan description, IR maps |
| `runs/` | table and records of the runs |
