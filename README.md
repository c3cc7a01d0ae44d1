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

**Status: signed off. Release 1.3 at commit d3a24c7, on top of release 1.2.**
`make signoff` from a clean checkout of that commit, with an empty build
folder, built releases 1.1, 1.2 and 1.3 in turn and gave SIGNOFF PASS for all
three configurations (`signoff/zsr_chip.toml`, `signoff/zsr_chip_eco.toml`,
`signoff/zsr_chip_r13.toml`), with the kit's extra DRC rules in each, and
every own check passed on the three final layouts. `signoff run ... --release`
on that build gave SIGNOFF PASS for all three. The figures below are release
1.3's from that run (run records "Release 1.3" and "Timing ECO of release
1.3", and `runs/signoff.csv`). Releases 1.0 to 1.2 were signed off with the
standard cells timed on the layout flow platform's copy of the kit's cell
Liberty (revision 0.1.3), and their configurations keep it. Release 1.3 is
signed off on the kit's own revision (0.1.4). At a release the mutant check
counts the chip bench alone (29 of 30, bar 85%), and the command leaves the
extra DRC rules out of every release run.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold, func, capture and shift, slow and fast, 5% OCV, kit's cell Liberty, bond pad load | clean | worst setup +0.294 ns, worst hold +0.088 ns, 63 of 63 slack items | sign-off `slack` |
| The same in the flow's final reports and in the flat timing of the hand-off | clean | setup +0.302 and +0.289 ns, hold +0.092 and +0.092 ns | `make r13-timing`, `scripts/flat_timing.tcl` |
| Bounds from `host_ready`, `rst_n` to their first flops, to `link_hold` | 5.0 ns, 7.0 ns | +0.774 ns (`host_ready`, slow), flat +0.745 ns | sign-off `slack`, `make r13-readback` |
| Static IR drop, workload | 1.6% per rail at its power (2% at 1.25 x) | VDD 0.117% (1.27 mV), VSS 0.110% (1.19 mV) | sign-off `ir` |
| Static IR drop at 1.25 x power, func | 2% per rail | VDD 0.146% (1.58 mV), VSS 0.138% (1.49 mV) | own, `make power-check` |
| Static IR drop at 1.25 x power, shift with random fill | 2% per rail | VDD 0.123% (1.33 mV), VSS 0.117% (1.27 mV) | own, `make power-check` |
| Power, workload at the slow corner | | 23.4 mW (10.7 mW of it in the pads) | sign-off `power` |
| Standard-cell power between frames | at most 15% of full load | 13.8% (1.13 mW idle, 8.22 mW full load) | own, `make power-check` |
| Scan group balance | each within 5% of a quarter | +0.3%, +0.2%, -0.2%, -0.2% (753, 752, 749, 749 of 3,003) | own, `make scan-check` |
| Scan shift through every chain | all 16 chains | 16 chains of 187 to 189, groups in turn, 948 test_clk edges | own, final netlist |
| Hold buffers | under 8% of cell area | 1.39% (462 cells, 4,685 of 337,546 um2) | own, `make power-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own, `make tm2-spacing` |
| DRC, main and extra rules, and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | sign-off `goals`, workload run |
| Core utilization at the start | 50% | 49.8% at the floorplan (1,644.3 um core), 53.8% final | floorplan check |
| Die area | at most 6.15 mm2 | 6.06 mm2 (2,460.8 um square) | sign-off `goals` |
| Placed cells | about 30,000 (estimate) | 18,509 placed, 12,204 synthesized | sign-off `placement`, `size` |

The IR maps of both rails in both modes are in `doc/images` (`ir_func_VDD.png`
and the like) and in `handoff/` (release 1.1) and `handoff/release-1.3`. Each gives its scale in mV and in percent of
1.08 V and marks the worst node. At 1.0 times the func power the own analysis
gives the sign-off command's drop at its worst node within 0.6%.

The SDC sets no clock-path slew limit, so the clock slew is judged only by
the sign-off command's own limit (150 ps at typical), which passes (56 ps).

## Release 1.2: threshold rule ECO

Release 1.2 makes a counter a hit when it is at or above `THRESHOLD` (it was
above), and `THRESHOLD` resets to 1, so an unconfigured chip sends what
release 1.1 sent (specification "Threshold rule change in release 1.2"). The
released sources stay as they are. The RTL, model and bench changes are
patches in `eco/` that `make eco-source` applies to a copy under `build/`, and
the layout change is a scripted stage on release 1.1's final database
(`make eco-layout`). Each of the 16 compares gets an OR gate on its bit-0 pair,
and the register's bit 0 holds its value inverted, so no start cell moves and
only the nets whose pins change are routed again (run record "Threshold rule
ECO"). The ECO's own sign-off configuration holds ports, pins, pin order,
outline and clock tree frozen, with goals set from the netlist difference
before its first run.

| ECO target | Goal | Measured (sign-off `frozen`, `goals`) |
|---|---|---|
| Cells added | at most 16 | 16 |
| Cells removed | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 39 | 39 |

| Slack, sign-off, ns | Release 1.1 | Release 1.2 |
|---|---|---|
| Setup, func, slow | +0.518 | +0.518 |
| Setup, capture, slow (internal) | +1.590 | +1.590 |
| Setup, shift, slow (internal) | +2.855 | +2.855 |
| Setup, every mode and corner, ports included | +0.408 | +0.408 |
| Hold, every mode, fast | +0.108 | +0.108 |
| Hold, every mode, slow | +0.323 | +0.323 |

The ECO's layout passes the same own checks as the release's: IR in both
modes on both rails (the same figures as above), power between frames
(13.8%), scan groups and the shift of all 16 chains with the register in its
place, hold buffers (1.39%), TM2.bR and the floorplan check. The equivalence
checker proves the ECO's netlist equal to the patched RTL, every compare is
checked on all 2^24 inputs, and the released bench fails on the ECO's netlist
at a counter equal to the threshold, as it must. The patched bench and model
show the rule at its edges (run record "ECO bench").

## Release 1.3: kit's cell Liberty and timing ECO

Release 1.3 keeps release 1.2's function, pins, outline, clock tree and scan
chains (specification "Release 1.3: the kit's cell Liberty and the timing
ECO"). On release 1.2's layout its three timings disagreed on the sign of a
slack: sign-off passed every path, while the flow's reports missed the output
ports in capture and shift by 0.159 ns and the flat timing of the hand-off
missed the 5 ns `host_ready` bound by 0.103 ns. Taken apart step by step (run
record "Three timings on the same paths"), almost all of it was the pad nets:
the extractor counts each of the bond pad's six plates to the substrate and
gives a pad net 1.62 pF, where a hand estimate from the kit's layer stack
gives 0.12 pF (run record "Pad nets' load"). Release 1.3 puts that physical
0.12 pF (0.085 to 0.155 pF) into all three timings, sign-off included through
`sdc/pad_load.sdc`, and times the flow's reports and hand-off with the kit's
cell Liberty, the technology LEF's cut resistances and each corner's RC.

The ECO (`make r13-layout`) is a scripted stage on release 1.2's final
database. Six hold cells, padded for the tester in a two-corner session, used
3.2 ns of `host_ready`'s 5 ns bound. The stage removed one of them, where the
hold slack at fast and the bound's slack at slow meet, and routed the changed
net with every other net held (run record "Timing ECO of release 1.3").

| ECO target | Goal, set from the edit list | Measured (sign-off `frozen`, `goals`) |
|---|---|---|
| Cells added, resized, moved | 0 | 0 |
| Cells removed | at most 1 | 1 |
| Nets rerouted | at most 2 | 2 |

| Worst slack, ns | Release 1.2: sign-off / flow / flat | Release 1.3: sign-off / flow / flat |
|---|---|---|
| Setup, func, slow | +0.518 / -0.012 / -0.103 | +0.397 / +0.320 / +0.320 |
| Setup, capture and shift, slow | +0.408 / -0.159 / -0.259 | +0.294 / +0.302 / +0.289 |
| Setup, func, fast | +3.106 / +2.849 / +2.894 | +3.212 / +3.209 / +3.195 |
| Hold, capture and shift, fast | +0.108 / +0.108 / +0.109 | +0.088 / +0.092 / +0.092 |
| Hold, func, fast | +0.108 / +0.108 / +0.109 | +0.107 / +0.108 / +0.108 |
| `host_ready` bound, slow | +0.518 / -0.012 / -0.103 | +0.774 / +0.76 / +0.745 |

Release 1.3 passes every own check on its layout with the figures in the
targets above, the 16 compares of release 1.2's rule, and equivalence with the
patched RTL, and release 1.2's bench passes on its netlist. Its hand-off views
are in `handoff/release-1.3`, rebuilt with the kit's cell Liberty. Its scan
description marks the threshold register bit that has shifted out the inverse
of `THRESHOLD[0]` since release 1.2, and its read-back judges the
`-ignore_clock_latency` bounds on the flat timing.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, and
`doc/threshold_eco.rst` for release 1.2, `doc/timing_eco.rst` for
release 1.3), the review with five rounds of
findings (`doc/design_review.rst`), the RTL, its reference model and testbench, the constraints of the three modes, synthesis,
the floorplan at 50% starting utilization with a pad ring that sets a
2,460.8 um die, a power grid with a TopMetal1 strap pair down every SRAM
channel, scan replacement, groups and chains, placement, clock trees with the
early SRAM clock, repair at both corners, routing, a timing ECO with a setup
round in each test mode, GDS with seal ring and fill, the hand-off views
(committed in `handoff/` and compared with each rebuild), the Liberty
read-back, the integration notes (`doc/integration.rst`), eight planted faults
of the chip's own requirements, each caught, and the whole sign-off run.
Release 1.1 added the kit's extra DRC rules to every sign-off run (none
fires), Liberty views and SPEF at their RC corners on sign-off's cell Liberty,
and an own IR analysis whose load matches sign-off's. Release 1.2 is the
threshold rule ECO above, with its own sign-off configuration. Release 1.3 is
signed off on the kit's cell Liberty, with the bond pad load in every timing,
its three timings agreeing within 77 ps, and the timing ECO above; the review
has a fifth round on its plan.

The bench passes all twelve runs and covers every RTL line and branch. Its
mutant runs, with the shift guard bench that watches every SRAM macro through
a random shift, catch 30 of 30 drawn mutants and 19 of 20 in control logic.
The RTL froze at commit f84e218 and is locked as released. Release 1.2's
change is a patch in `eco/`, applied to a copy at build time.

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
- The own IR analysis takes the sign-off command's func load within 0.1%
  and gives its drop at its worst node within 0.6% at 1.0 times (run record
  "Power grid", section "Clock load of the own analysis"). The shift target
  rests on the own analysis alone.
- The bond pad's 0.12 pF is a hand estimate from the kit's layer stack, not a
  field solution, and the wiring inside the pad cell from its pin to its
  devices is in no model. Sign-off takes the range's ends (0.155 pF for setup,
  0.085 pF for hold); the hand-off SPEF takes 0.12 pF scaled by the corner.
  Release 1.3's Liberty views therefore read up to 16 ps (setup) and 40 ps
  (hold) more port margin than sign-off at slow, which the read-back shows and
  does not judge, and its check of the flow's reports against the flat timing
  fails only a report above the flat figure.
- The clock tree stage's hold repair still runs with both corners loaded,
  which padded `host_ready` 1 ns beyond what one corner at a time needs.
  Release 1.3 trims that path by ECO. Other inputs padded in the same way
  (`rst_n`, the link lanes in test modes) were left, since none is near a
  bound. The flow's stages before the ECO time at nominal RC with the
  database's cut resistances (a tenth of the LEF's), and only release 1.3's
  ECO and reports use its corrected view.
- Releases 1.1 and 1.2 keep their hand-off as signed off: their views carry
  the 1.62 pF pad nets, their read-back lists the `-ignore_clock_latency`
  bounds without judging them (their flat timing misses `host_ready` by
  0.103 ns on those nets), their flow reports show -0.159 ns at the output
  ports in capture and shift, their scan DEF is not taken by a DEF reader,
  and their scan description does not mark the inverted threshold bit of
  release 1.2.
- The main DRC deck's recommended rule on the metal leaving a pad opening
  (Pad.fR, 7 um) marks 875 places where the platform's bond pad overlaps its
  I/O cell, inside the two kit cells. The sign-off command does not count
  them, and no extra rule fires.
- Release 1.3's ECO trims only the paths it names (`host_ready`), chosen by
  reading the paths, and its edit rule balances hold at fast against the
  bound at slow in whole cells.
- Threshold ECO: no drawn mutant falls on the new low-nibble compare, which the edge
  pages of the patched bench and three broken copies cover. The ECO's edit
  generator relies on the register names and on one bit-0 pair in each
  compare, and stops if either fails. Its timing repair rounds were never
  needed, so their route is untried.
- No run covers the power-up order of `VDD` and `IOVDD`.

## Use

    make check      # the checks of every landing (about 4 minutes on 8 cores, 247 s in a clean clone)
    make signoff    # releases 1.1, 1.2 and 1.3 in turn: layout to GDS, own checks, hand-off, sign-off command (100 minutes on 8 cores)
    make help       # the stages

`make check` runs the sign-off command's lock, design, bench, mutant and
coverage checks, the flow through placement and a global-route trial (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply or route overflow), the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed layout,
the floorplan, layer and scan checks, the design and bench checks of the
release 1.2 and 1.3 configurations on the patched sources, and the tests that show each own check failing
on a bad input. `.ci/run` calls it.

The project needs the installed sign-off command `signoff`, which judges the
design, and the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
scripts' platform files in `$FLOW_HOME`. Builds go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `zsr_chip`, one module per file |
| `tb/` | reference model, self-checking chip testbench, SRAM shift watch |
| `eco/` | patches of release 1.2 to the RTL, the model and the bench, and the ECO's design description |
| `signoff/` | sign-off configurations of releases 1.1 (`zsr_chip`), 1.2 (`zsr_chip_eco`) and 1.3 (`zsr_chip_r13`), their shared part, locked limits, pending items |
| `sdc/` | constraints by mode: `func`, `capture`, `shift`, `flow` for the layout, and the bond pad load of release 1.3 |
| `flow/` | layout stages and their settings |
| `tools/` | synthesis script, tool command lines, tool versions |
| `scripts/`, `tests/` | own checks and the tests that make them fail |
| `doc/` | specification, review, integration notes |
| `handoff/` | hand-off views: LEF, Liberty, SDC, scan description, IR maps; release 1.1's at the top (release 1.2 shares them), release 1.3's in `release-1.3/` |
| `runs/` | table and records of the runs |
