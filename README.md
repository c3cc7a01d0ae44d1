# Rawlinsa-ZSR

Rawlinsa-ZSR is a zero-suppressed readout chip for a photon-counting pixel
front-end, built in IHP SG13G2. It takes each detector frame's 12-bit counters
over a 24-lane link, buffers them a page of 4,096 at a time in twelve
256 x 64 SRAMs, keeps the counters above a threshold with a 16-wide scanner
and a compactor, and sends the hits to the host as run-length coded frames
with CRC-16 on a 16-bit output. The core runs at 137 MHz, and at 150 MHz in
the speed grade of release 1.4; release 1.5 is one die for both, with spare
cells and a metal-only ECO, release 1.6 a new base of that die with its
clocks gated for power, and release 1.7 that base laid out again with the
output pins held to `out_clk`'s phase through a core reset. The chip has 71 pads,
a seal ring and fill, and a staggered-shift scan: four groups of four chains
that shift on successive test clock edges, so that only a quarter of the
flops switch at once.

![Routed layout](doc/images/zsr_chip_final.png)

*Routed layout (`make final-picture`): five face-to-face SRAM pairs along the
north edge (input pages west, output pages east), the output pages' third
column lying along the south edge, the logic band between them, 71 pads with
bond pads.*

**Status: release 1.8 (pad ring): one clean `make signoff` of commit d41f529 gives SIGNOFF PASS in seven of the nine configurations, which are signed off; release 1.5's metal ECO stays SIGNOFF OPEN at both clocks on the command's `tool:` rows of `signoff/pending`, so the design as a whole is not yet signed off.** The
kit's VDD and IOVDD pads broke TV2.b and Cnt.b where they abutted another pad
(the east side's `pad_vdd_east_0` against `pad_iovdd_east`), which the sign-off
command does not read inside a pad. The floorplan puts a 1 um I/O filler beside
every VDD and IOVDD pad, so the die is 2,468.3 um square (6.09 mm2), and every
part is laid out again from its own sources (run record "Release 1.8"). The
figures come from one `make signoff` of commit d41f529 in a fresh clone with
an empty build folder, which rebuilt every part to GDS, ECOs included, and
ended with exit 0 after 2 h 22 min. Every configuration's main figures lie
within 2% of its row of `runs/signoff.csv` (the command's `record` check), and
the command's `lock` check passed in all nine:

| Configuration | Part | Sign-off | Setup (ns) | Hold (ns) | Test clock port skew (ns) | Power (mW) |
|---|---|---|---|---|---|---|
| `zsr_chip` | release 1.1 | SIGNOFF PASS | +0.370 | +0.109 | 0.390 | 23.3 |
| `zsr_chip_eco` | release 1.2 | SIGNOFF PASS | +0.170 | +0.109 | 0.391 | 23.3 |
| `zsr_chip_r13` | release 1.3 | SIGNOFF PASS | +0.157 | +0.108 | 0.391 | 23.5 |
| `zsr_chip_150` | 150 MHz grade | SIGNOFF PASS | +0.149 | +0.058 | 0.369 | 24.6 |
| `zsr_chip_spare` | release 1.5's base | SIGNOFF PASS | +0.051 | +0.062 | 0.167 | 25.7 |
| `zsr_chip_metal` | release 1.5's metal ECO, 150 MHz | SIGNOFF OPEN (`goals`: the `tool:` rows) | +0.051 | +0.062 | 0.167 | 25.7 |
| `zsr_chip_metal_137` | release 1.5's metal ECO, 137 MHz | SIGNOFF OPEN (the same) | +0.051 | +0.062 | 0.167 | 24.6 |
| `zsr_chip_power` | release 1.7, 150 MHz | SIGNOFF PASS | +0.424 | +0.027 | 0.247 | 18.9 |
| `zsr_chip_power_137` | release 1.7, 137 MHz | SIGNOFF PASS | +0.424 | +0.027 | 0.247 | 18.2 |

Every part's own final checks passed on its new layout (IR drop of both
modes, power between frames, hold buffer area, scan groups and shift, scan
description, TopMetal2 spacing, floorplan, equivalence and threshold cones where
the part has them, hand-off read-back), and so did the pad ring deck check
(`make ring-decks`: the kit's main and maximal decks on the ring cut out of the
GDS with the top's shapes within 5 um of it) on all seven GDS, with
recommended-rule notes alone. `make
release-defs-check` matches the seven final DEFs, and the run left every
committed file as it was. CI (`.ci/run` with an empty HOME, clean clone of
f2d5fb8) passed in 9 minutes.
The test clock's port skew came to 0.545 ns on release 1.1's base, over the
0.5 ns limit, until the test-mode round put a delay cell on the link's root
clock input (run record "Release 1.8", section "Test clock skew at the link").
The targets below are release 1.3's configuration (`zsr_chip_r13`, 137 MHz)
on release 1.8's layout; those of the other parts are in `runs/signoff.csv`.
The release sections further down give each release's figures as released,
on its layout with the abutting pads, which the tags `release-1.0` to
`release-1.7` keep.

Release 1.7's record follows. **Status: release 1.7 (tag `release-1.7`), signed off at 150 and 137 MHz
(SIGNOFF PASS for `signoff/zsr_chip_power.toml` and `zsr_chip_power_137.toml`,
whole runs with the extra DRC rules and `--release`) on the layout of commit
982b8ce. Release 1.7 holds `out_valid` and `out_data` to `out_clk`'s phase
through a core reset and corrects the shift power analysis (section "Release
1.7"). One own target stays open for the design's own bench (mutants of the
changed units, below). Releases 1.1 to 1.6 stay as released; release 1.6's
layout is built at its tag (commit 3b826f2), and its shift figures and shift
IR maps are corrected.** The figures of release 1.7 come from the build of
commit b28639b: `make r16-layout`, the own checks (`make r16-final-checks`,
`r16-netlist-bench`, `r16-timing-check`, `r16-handoff-update`), whole sign-off
runs of both configurations and their `--release` runs, all passed. A
clean `make signoff` of commit e034b34 (whose build inputs are those of
b28639b; the commits between change documents only) in a fresh clone with an
empty build folder ended with exit 0 in 3 hours 41 minutes on 15 cores: it
rebuilt release 1.7's final DEF byte for byte (sha256 da0708fe...) and the
views of `handoff/release-1.7`, passed every release's own checks with the
figures given here, gave SIGNOFF PASS for `zsr_chip`, `zsr_chip_150`,
`zsr_chip_spare`, `zsr_chip_eco`, `zsr_chip_r13`, `zsr_chip_power` and
`zsr_chip_power_137` (setup +0.290 ns, hold +0.029 ns, as in the release's
runs) and SIGNOFF OPEN for `zsr_chip_metal` and `zsr_chip_metal_137` (the
`tool:` rows below), and matched the six released DEFs of releases 1.1 to 1.5.
CI (`.ci/run` with an empty HOME, clean clone of f479a7b) passed in 23
minutes. Releases 1.0 to 1.2
were signed off with the standard cells timed on the layout flow platform's copy
of the kit's cell Liberty (revision 0.1.3), and their configurations keep it.
Releases 1.3 to 1.7 are signed off on the kit's own revision (0.1.4). At a
release the mutant check counts the chip bench alone, and the command leaves the
extra DRC rules out of every release run.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold, func, capture and shift, slow and fast, 5% OCV, kit's cell Liberty, bond pad load | clean | worst setup +0.157 ns, worst hold +0.108 ns, 63 of 63 slack items | sign-off `slack` |
| The same in the flow's final reports and in the flat timing of the hand-off | clean | setup +0.122 and +0.122 ns, hold +0.109 and +0.109 ns | `make r13-timing`, `scripts/flat_timing.tcl` |
| Bounds from `host_ready`, `rst_n` to their first flops, to `link_hold` | 5.0 ns, 7.0 ns | +0.698 ns (`rst_n`, slow), flat +0.668 ns | sign-off `slack`, `make r13-readback` |
| Static IR drop, workload | 1.6% per rail at its power (2% at 1.25 x) | VDD 0.140% (1.52 mV), VSS 0.119% (1.28 mV) | sign-off `ir` |
| Static IR drop at 1.25 x power, func | 2% per rail | VDD 0.175% (1.89 mV), VSS 0.149% (1.61 mV) | own, `make power-check` |
| Static IR drop at 1.25 x power, shift with random fill | 2% per rail | VDD 0.128% (1.39 mV), VSS 0.132% (1.42 mV) | own, `make power-check` |
| Power, workload at the slow corner | | 23.5 mW (10.7 mW of it in the pads) | sign-off `power` |
| Standard-cell power between frames | at most 15% of full load | 13.7% (1.15 mW idle, 8.36 mW full load) | own, `make power-check` |
| Scan group balance | each within 5% of a quarter | +0.3%, 0.0%, 0.0%, -0.4% (753, 751, 751, 748 of 3,003) | own, `make scan-check` |
| Scan shift through every chain | all 16 chains | 16 chains of 187 to 189, groups in turn, 948 test_clk edges | own, final netlist |
| Hold buffers | under 8% of cell area | 1.45% (479 cells, 4,895 of 338,046 um2) | own, `make power-check` |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | 0 violations | own, `make tm2-spacing` |
| DRC, main and extra rules, and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | sign-off `goals`, workload run |
| Core utilization at the start | 50% | 49.8% at the floorplan (1,644.3 um core), 53.9% final | floorplan check |
| Die area | at most 6.15 mm2 | 6.09 mm2 (2,468.3 um square) | sign-off `goals` |
| Placed cells | about 30,000 (estimate) | 18,553 placed, 12,204 synthesized | sign-off `placement`, `size` |

The IR maps of both rails in both modes are in `handoff/release-1.3`, and
those of release 1.1's layout in `handoff/` and `doc/images` (`ir_func_VDD.png`
and the like). Each gives its scale in mV and in percent of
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

## Release 1.4: 150 MHz speed grade

Release 1.4 is a faster speed grade of the same chip: release 1.2's function,
pads, pin order, die and bond pads, laid out from its patched sources with
the core clock at 150 MHz (6.666 ns) and the output forwarded at 75 MHz
(specification "The 150 MHz speed grade"). It carries 9.5% more output words
per second than the 137 MHz part. Its configuration is
`signoff/zsr_chip_150.toml`, with the locked limits of the grade, the kit's
cell Liberty and the bond pad load in every mode, and its own design
description at 6.666 ns (`grade150/design.json`), so that the bench and the
power runs are clocked at the grade's period. Its hand-off views are in
`handoff/grade-150`.

![Routed layout of the 150 MHz grade](doc/images/zsr_chip_150_final.png)

*Routed layout of the grade (`make g150-picture`): the 137 MHz part's die,
pad ring and macros.*

The grade is built by the flow's own stages, selected by `ZSR_GRADE=150`, in
`build/g150` (`make g150-layout`). In the grade every stage that times or
repairs sees what sign-off judges: each mode with its own constraints and the
bond pads' load, as a scene for each mode and corner in one session, the
kit's cell Liberty, the technology LEF's cut resistances and each corner's
RC, with the pad nets out of the extraction. Repair margins are derived from
what stays outside that view (0.075 ns setup, 0.025 ns hold). Timed in the
releases' repair view, the grade's routed layout reads -4.306 ns at 608 ends.
With each mode's own constraints on the same parasitics 20 of them are left,
all on paths through the extraction's 1.62 pF pad nets, and in the sign-off
view none (run record "150 MHz speed grade", view steps).
After the route, the hold cells on the bounded inputs `host_ready` and `rst_n`
are trimmed to what their hold needs. Releases 1.1 to 1.3 keep their own
view and rebuild byte for byte (`make release-defs-check`).

No RTL change was needed. Release 1.3's worst func path (`select_page` to
`group_end`, +0.397 ns at 7.299 ns) reads +1.197 ns at 6.666 ns: synthesis of
the patched compare and the repair in the func scene made its data path
1.47 ns shorter than release 1.2's ECO had left it.

| Target of the grade | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold, func, capture and shift, slow and fast, 5% OCV, kit's cell Liberty, bond pad load | clean | worst setup +0.116 ns (`out_clk` in capture and shift), func +0.576 ns, worst hold +0.046 ns | sign-off `slack` |
| The same in the flow's final reports and the flat timing of the hand-off | clean, within 100 ps of sign-off | setup +0.098 and +0.085 ns, func +0.602 and +0.603 ns, hold +0.046 and +0.046 ns; at most 31 ps apart | `make g150-timing-check` |
| Bounds from `host_ready`, `rst_n` to their first flops, to `link_hold` | 5.0 ns, 5.0 ns, 7.0 ns | +1.642, +1.083 ns (sign-off); flat +1.621, +1.053, +1.740 ns | sign-off `slack`, `make g150-readback` |
| Link crossing bound, link FIFO words to `in_word` | 6.5 ns (7.0 ns at 137 MHz) | +3.989 ns at slow | sign-off `slack` |
| Static IR drop, workload at 6.666 ns | 1.6% per rail at its power | 0.168% (1.82 mV) | sign-off `ir` |
| Static IR drop at 1.25 x power, func and shift | 2% per rail | func VDD 0.183%, VSS 0.210%; shift VDD 0.135%, VSS 0.132% | own, `make g150-final-checks` |
| Power, workload at the slow corner | | 24.6 mW (11.3 mW of it in the pads) | sign-off `power` |
| Standard-cell power between frames | at most 15% of full load | 14.3% (1.26 mW idle, 8.81 mW full load) | own |
| Scan group balance | each within 5% of a quarter | +0.2%, 0.0%, +0.2%, -0.4% (752, 751, 752, 748 of 3,003) | own |
| Scan shift through every chain | all 16 chains | 16 chains of 187 and 188, 944 test_clk edges | own, final netlist |
| Hold buffers | under 8% of cell area | 1.24% (289 cells, 4,111 of 331,774 um2) | own |
| TM2.bR, floorplan, the 16 compares, equivalence with the patched RTL | clean | passed; 16 of 16 compares at or above; EQUIVALENT | own |
| DRC, main and extra rules, and LVS | clean, no waiver | clean | sign-off `drc`, `lvs` |
| Page throughput, `page_cycles * scan_width` | at most 4,096 | 256 x 16 = 4,096 | sign-off `goals` |
| Core utilization at the start, die area | 50%, at most 6.15 mm2 | 49.8% (53.6% final), 6.06 mm2 | floorplan check, sign-off `goals` |
| Placed cells | about 30,000 (estimate) | 18,574 placed, 12,269 synthesized | sign-off `placement`, `size` |

| Worst slack, ns: sign-off / flow / flat | 150 MHz grade | Release 1.3, 137 MHz |
|---|---|---|
| Setup, func, slow | +0.576 / +0.602 / +0.603 | +0.397 / +0.320 / +0.320 |
| Setup, func, fast | +3.404 / +3.400 / +3.387 | +3.212 / +3.209 / +3.195 |
| Setup, capture and shift, slow | +0.116 / +0.098 / +0.085 | +0.294 / +0.302 / +0.289 |
| Setup, capture, fast | +3.596 / +3.580 / +3.584 | +4.006 / +3.990 / +3.996 |
| Setup, shift, fast | +3.952 / +3.932 / +3.938 | +4.006 / +3.990 / +3.996 |
| Hold, func, slow | +0.180 / +0.178 / +0.178 | +0.322 / +0.323 / +0.323 |
| Hold, capture and shift, slow | +0.101 / +0.097 / +0.108 | +0.322 / +0.323 / +0.323 |
| Hold, every mode, fast | +0.046 / +0.046 / +0.046 | +0.088 / +0.092 / +0.092 (func +0.107) |

The grade's own checks, its hand-off views (LEF, Liberty at the three RC
corners on the kit's cell Liberty, SDC per mode with every value resolved at
6.666 ns, scan description with the inverted threshold bit marked, IR maps of
both rails in both modes, and the SPEF, built and not committed) and the
read-back with the bounds judged on the flat timing all pass (run record
"150 MHz speed grade").

## Release 1.5: spare cells and a metal-only ECO, one die at 150 and 137 MHz

Release 1.5 is a new base of the 150 MHz part with spare cells and a
metal-programmable revision, and a functional change made on that base with
metal and via masks alone, signed off as the 150 MHz part and as the 137 MHz
part (specification "Spare cells and the metal-only ECO"). The change adds
`SOFT_RESET[2]` `FRAME_RESTART`, which numbers the next frame start 0, and sets
the revision in frame word 2 bits [15:12] to 1 (interface specification,
sections Frame restart and Output frames). The RTL, model and bench changes
are patches: `eco/spare` for the base (the revision's tie cells, no change of
function, so release 1.2's bench passes on it as it is) and `eco/metal` for the
ECO, applied to copies by `make spare-source` and `make metal-source`. The
review has a seventh round on this plan (rows 46 to 56), held before the
base's first layout.

![Routed layout of the ECO](doc/images/zsr_chip_metal_final.png)

*Routed layout of release 1.5 (`make metal-picture`); the base's
(`make spare-picture`, `doc/images/zsr_chip_spare_final.png`) differs from it in
76 nets.*

The base is laid out by the grade's stages in `build/spare` (`make
spare-layout`), with the spare stage that `ZSR_SPARES=1` selects after the scan
stitch: 92 clusters of the kit's cells chosen on a 30 um lattice until every
register has two within the 200 um reach, the spare flops hung on the clock
tree as sinks, and leaves of seven sinks at most so that any spare flop can
take a leaf by metal within the fanout limit. A tie cell of the other value
stands beside each of the four revision bits' tie cells (1.9 um apart). The
spare map (`make spare-map`, `handoff/spare-base/spare_map.tsv`) lists every
spare, each spare flop's leaf and sink count, and each register's two nearest
clusters.

![Spare clusters and the spares the ECO uses](doc/images/spare_map_metal.png)

*Spare map of release 1.5 (`make metal-map`): registers grey, clusters by
colour and name, the spares that the ECO uses in black. Many lattice points
hold two clusters, where registers in an SRAM channel or beside the pads have
no second point in reach.*

| Spare cells of the base | Count |
|---|---|
| `sg13g2_sdfrbp_1` | 184 |
| `sg13g2_nand2_1`, `sg13g2_nor2_1`, `sg13g2_and2_1`, `sg13g2_inv_1` | 184 each |
| `sg13g2_mux2_1`, `sg13g2_or2_1`, `sg13g2_xor2_1`, `sg13g2_a21oi_1`, `sg13g2_o21ai_1`, `sg13g2_buf_1`, `sg13g2_dlygate4sd3_1` | 92 each |
| `sg13g2_tielo`, `sg13g2_tiehi` (4 of them the revision partners) | 460, 96 |
| All | 2,120 in 92 clusters, 10.2% of the 20,873 placed cells, 29,742 um2 |
| Starting utilization with the spares counted | 50.9% (49.8% without) |

The ECO is a scripted stage on the base's final database (`make
metal-layout`, `flow/metal_eco.tcl`). It traces the configuration registers,
`frame_start` and the frame number, takes the nearest free spares within
reach, and writes the edit list from the difference between the two netlists
(`scripts/metal_edits.py`): 19 spares, each within 188 um of what it joins,
and 10 rewired cells (the eight frame number flops' data, the next flop's scan
input, the released revision tie). The restart flop is `spare_c14_flop_1`,
which the base hangs on a page writer leaf of scan group 2 (seven sinks), reset
as the page writer and stitched into chain 0 of group 2 between two page
writer flops after the lockup latch. The frame number flops hold their bits'
inverse (they reset to one on flops that reset to zero), so the restart sets
them. The changed nets (19 added, 41 changed, and 16 whose wires covered a
used spare's pin) are routed with the other 20,037 nets held: 76 in all, no
violation, no antenna. No cell is added, removed, moved or resized, and only
metal and via layers differ from the base's GDS (`make metal-layers`):

```
gds layers: PASS (metal and via layers only: Metal1.drawing (8/0), Metal2.drawing (10/0), Metal2.filler (10/22),
Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Metal3.filler (30/22), Via3.drawing (49/0),
Metal4.drawing (50/0), Metal4.filler (50/22), Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22))
```

| Target of release 1.5 | Specification | Base at 150 MHz | ECO at 150 MHz | ECO at 137 MHz | Source |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | OPEN: only the tool row below | OPEN: only the tool row below | whole runs, extra DRC rules |
| Setup and hold, every mode, slow and fast | clean | setup +0.113 ns (`out_clk`, capture and shift), func +0.590 ns, hold +0.039 ns | +0.112, +0.590, +0.039 ns | +0.112, +1.223, +0.039 ns | sign-off `slack` |
| The three timings (sign-off, flow, flat) | within 100 ps, none negative | 34 ps apart | 34 ps | 34 ps | `make spare-timing-check`, `metal-timing-check` |
| Cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 (sign-off reads 1 added, 1 removed) | the same | `make metal-cells`, sign-off `frozen` |
| Nets rerouted | at most the edit list's 76 | | 73 | 73 | sign-off `goals` |
| Base layers, ports, pins, pin order, outline, clock tree | frozen | | unchanged | unchanged | sign-off `frozen` |
| Mask layers that differ | metal and via only | | 13 metal and via layers | the same layout | `make metal-layers` |
| Static IR drop at 1.25 x, func and shift | 2% per rail | VDD 0.183/0.135%, VSS 0.191/0.124% | the same | VDD 0.169/0.135%, VSS 0.177/0.124% | own |
| Power between frames | at most 15% | 14.05% (1.294 of 9.205 mW) | 14.05% (1.294 of 9.211 mW) | 13.60% (1.197 of 8.802 mW) | own |
| Scan groups, 16 chains shifted | within 5% of a quarter | +0.2, -0.1, +0.2, -0.2%; 184 unused spare flops listed | +0.1, -0.1, +0.3, -0.3%; chain 8 is 189 long; 183 listed | the same layout | own |
| Hold buffers | under 8% of cell area | 1.21% | 1.21% | 1.21% | own |
| Equivalence with the patched RTL | EQUIVALENT | EQUIVALENT | EQUIVALENT | | own, sign-off `equiv` |
| Patched bench on the final netlist | every run | release 1.2's bench, 24 of 24 in gate simulation | 20 of 20 runs (own), 24 of 24 (gate simulation) | 24 of 24 | own, sign-off `gatesim` |
| Release 1.2's bench on the ECO | fails only on the revision and the CRC | | `RELEASED BENCH REVISION MISMATCH` | | `make metal-released-bench` |

| Worst slack, ns: sign-off / flow / flat | Release 1.4 | Base | ECO, 150 MHz |
|---|---|---|---|
| Setup, func, slow | +0.576 / +0.602 / +0.603 | +0.590 / +0.614 / +0.614 | +0.590 / +0.614 / +0.614 |
| Setup, func, fast | +3.404 / +3.400 / +3.387 | +3.449 / +3.442 / +3.428 | +3.450 / +3.443 / +3.429 |
| Setup, capture and shift, slow (`out_clk`) | +0.116 / +0.098 / +0.085 | +0.113 / +0.091 / +0.079 | +0.112 / +0.091 / +0.078 |
| Setup, capture, fast | +3.596 / +3.580 / +3.584 | +3.780 / +3.775 / +3.780 | +3.780 / +3.775 / +3.780 |
| Setup, shift, fast | +3.952 / +3.932 / +3.938 | +3.787 / +3.775 / +3.780 | +3.787 / +3.775 / +3.780 |
| Hold, func, slow | +0.180 / +0.178 / +0.178 | +0.170 / +0.170 / +0.170 | +0.170 / +0.170 / +0.170 |
| Hold, capture and shift, slow (`host_ready`) | +0.101 / +0.097 / +0.108 | +0.123 / +0.120 / +0.131 | +0.123 / +0.120 / +0.131 |
| Hold, every mode, fast | +0.046 / +0.046 / +0.046 | +0.039 / +0.039 / +0.039 | +0.039 / +0.039 / +0.039 |
| Hold of an output SRAM's `A_DIN`, fast | +0.046 | +0.087 | +0.087 |

| Worst slack, ns: sign-off / flow / flat | Release 1.3, 137 MHz | ECO, 137 MHz |
|---|---|---|
| Setup, func, slow | +0.397 / +0.320 / +0.320 | +1.223 / +1.247 / +1.233 |
| Setup, func, fast | +3.212 / +3.209 / +3.195 | +3.450 / +3.443 / +3.429 |
| Setup, capture and shift, slow | +0.294 / +0.302 / +0.289 | +0.112 / +0.091 / +0.078 |
| Setup, capture and shift, fast | +4.006 / +3.990 / +3.996 | +3.780 / +3.775 / +3.780 |
| Hold, func, slow | +0.322 / +0.323 / +0.323 | +0.170 / +0.170 / +0.170 |
| Hold, capture and shift, slow | +0.322 / +0.323 / +0.323 | +0.123 / +0.120 / +0.131 |
| Hold, every mode, fast | +0.088 / +0.092 / +0.092 | +0.039 / +0.039 / +0.039 |

The base's tightest hold at fast is now a reset synchronizer's second stage
(`u_core/u_fifo_read_reset_sync`, +0.039 ns), and the tightest SRAM data pin an
input page's (`A_DIN[49]`, +0.042 ns). The restart adds 0.60 ns to the frame
number's worst setup path (+2.771 to +2.171 ns at slow), within the 1.0 ns
that the specification allows a fix. The spare cells cost 1.2 uW between
frames, their leakage. The power between frames rose by 36 uW over release
1.4's (1.257 to 1.294 mW): 30 uW in the clock tree of seven sinks a leaf, and
the rest in the new placement. Its ratio fell (14.27 to 14.05%), since full
load rose more (8.81 to 9.21 mW).

`signoff/pending` holds one tool row for both ECO configurations: the
command's `goals` count 1 cell added and 1 removed, where its own `frozen`
check reads no change of placement or base layers in the same layouts and
both netlists that it writes hold every instance. The two it counts are the
only instances with no connected pin, the revision partner `spare_revision_0`
in the base and the released tie `u_core/u_revision_0` after the ECO. `make
metal-cells` stands in, comparing every instance of both netlists and DEFs
(0 added, 0 removed, 0 resized, 0 moved), and its test fails on a cell moved,
resized or removed in a copy of the base.

The hand-off views of the ECO are in `handoff/release-1.5` (LEF, Liberty at
the three RC corners on the kit's cell Liberty at both clocks, SDC per mode
at both periods, the scan description with the restart flop and every
register that resets to one marked, IR maps, the spare map with the used
spares marked, and the mask layers that differ). The integration notes give
the new bit, the revision and how a host tells the two revisions apart.

## Release 1.6: power recovery, revision 2, one die at 150 and 137 MHz

Release 1.6 is a new base of the same die with release 1.5's function and
revision 2, whose clocks are gated more finely to cut the core's standard-cell
power (specification "Power recovery"). It keeps the die, pad ring, pin order,
macros and their places, core, grid, scan plan and spare cell rules, and is
signed off as the 150 MHz part and as the 137 MHz part. The changes are
patches in `eco/power` on release 1.5's metal copy (`make r16-source`): a
clock gate for each page of three SRAMs, enabled by the page's macro enable;
19 register-level gates on the link FIFO's words and the page writer's input
word, packing slots and page records, each enabled by its registers' load
condition and held open in shift; and revision 2 on the revision tie cells.
Release 1.5's bench runs unchanged with `+revision=2`. The review has an
eighth round (rows 57 to 65), held on the first trial layout. Release 1.6's
layout, pictures and make targets are those of its tag (`release-1.6`, commit
3b826f2); at later commits the same targets build release 1.7. Its shift
figures below are those of the corrected shift analysis (section "Release
1.7"), run on its layout rebuilt at the tag.

The base is laid out by the grade's stages in `build/r16` (`make
r16-layout`) with `ZSR_POWER_RECOVERY=1`. The tree stage holds the unit gates
beside their root multiplexer while the tree builder runs, so the ungated core
root net is short and each group's wire runs below its gate; joins the four
page gates to the root beside the multiplexer, each with one buffer at the gate
and one beside its macros; and makes the SRAM clock's lead with delay cells
behind the 20 core unit gates, where they stop with the gates, not at the root.
The test clock reaches the root multiplexers through two buffers instead of
the five levels that balanced the phase flops, and two delay cells on the link
multiplexer's test input keep the test clock's port skew within its limit.
After the last repair a downsizing pass keeps the 1.0 ns fix allowance above
the repair margin on every register path that had it. The scan stitch clones
each register-level gate for every group that takes its flops (19 gates, 31
clones). The run record "Release 1.6" has the trials and what each fixed.

| Breakdown, standard cells at 150 MHz, slow, own analysis (uW) | Release 1.5's base, between frames / full load | Release 1.6, between frames / full load |
|---|---|---|
| Clock tree buffers | 990 / 3,227 | 405 / 2,418 |
| Clock gates | 42 / 69 | 50 / 182 |
| Clock root multiplexers | 14 / 14 | 16 / 16 |
| Register clock pins | 210 / 4,668 | 208 / 3,456 |
| Register data and internal | 3 / 302 | 2 / 317 |
| Combinational cells | 16 / 906 | 20 / 725 |
| Leakage | 20 / 19 | 20 / 20 |
| All standard cells | 1,294 / 9,205 | 720 / 7,134 |
| SRAM macros, beside the cells | 733 / 4,456 | 16 / 530 |

The floor between frames fell by 574 uW, most of it in the SRAM clock tree
(355 uW, now behind the page gates), the core root tree (426 to 262 uW,
since the gates no longer spread it over the die) and the root delay buffers
(84 uW); the divider's gate, now at the root, drives a tree of 44 uW to the
divider; full load fell by
2.07 mW, most of it in the register clock pins behind the new gates (1.21 mW)
and the clock tree (0.81 mW). The page gates open in 7.7% (input pages) and
1.6% (output pages) of the workload's cycles, the FIFO's word gates in 11.5%
of the link clock's, the slot gates in 7.7%, the input word's in 61% and the
page records' in 0.01% (`handoff/release-1.6/gate_share.tsv`). The tables of
both clocks, with every cell of the floor, are in `handoff/release-1.6`
(`power_*.tsv`, `137_power_*.tsv`), made by `scripts/power_breakdown.py`
from the power checks' runs.

| Target of release 1.6 | Specification | 150 MHz | 137 MHz | Source |
|---|---|---|---|---|
| Standard-cell power at full load | at most 7.82 mW (85% of release 1.5's base) | 7.134 mW (release 1.5: 9.205) | 6.923 mW (release 1.5: 8.796) | own, `make r16-final-checks` |
| Power between frames | at most 1.100 mW (85% of release 1.5's base) | 0.720 mW (release 1.5: 1.294) | 0.671 mW (release 1.5: 1.196) | own |
| Power between frames over full load | at most 15% | 10.09% | 9.69% | own |
| SRAM macros at full load and between frames | reported | 0.530 and 0.016 mW (release 1.5: 4.456 and 0.733) | 0.545 mW at full load | own |
| Shift power with random fill | reported | 11.96 mW cells, 1.91 mW macros by the corrected analysis (11.79 and 1.36 as released; release 1.5: 11.89 and 1.91) | the same | own |
| Static IR drop at 1.25 x, func and shift | 2% per rail | VDD 0.147/0.178%, VSS 0.170/0.181% (shift as released: 0.145/0.179%) | VDD 0.135/0.178%, VSS 0.155/0.181% | own |
| Scan groups, 16 chains shifted | within 5% of a quarter | +0.1, 0.0, +0.3, -0.4%; 948 edges | the same layout | own |
| Hold buffers | under 8% of cell area | 1.42% | the same layout | own |
| SRAM clock lead, routed | 0.9 to 1.0 ns at slow | 0.935 ns (typical 0.573, fast 0.377) | the same | `scripts/advance_check.py` |
| Downsizing | keep 1.075 ns where a register path had it | 2,950 um2 removed, no flop lost it | | tree stage's report |
| Spare reach to the farthest cell | every register, two clusters within 200 um | 190.8 um at most; 102 clusters, 2,350 spares | | `make r16-map` |
| Flops without a reset marked unknown | counted | 2,432 of 3,004 chain flops | | scan description |
| Equivalence with the patched RTL | EQUIVALENT | EQUIVALENT (49 gate clones folded) | | own, sign-off `equiv` |
| Release 1.2's bench on the final netlist | fails only on the revision and the CRC | `RELEASED BENCH REVISION MISMATCH` (2 of 187 words differ) | | `make r16-released-bench` |
| Equivalence with release 1.5's ECO RTL, revision 1 | EQUIVALENT | EQUIVALENT on the final netlist in enable form (23 gates taken out, 490 registers, 12 macros) | | own, `make r16-equivalence-r15` |
| Mutants of the chip bench | at least 85% | 30 of 30 with the extra benches, 27 of 30 by the chip bench alone at a release (2 proved equivalent); control 19 of 20 | the same | sign-off `mutants` |
| Mutants of the changed units alone | at least 85% | 29 of 30 with release 1.6's extra benches and watches (commit 82865ae), 19 of 30 by the design's own bench; control 20 and 17 of 20 (the design's bench misses, pending) | | `signoff/zsr_chip_power_units.toml` |

| Worst slack, ns, sign-off | Release 1.5's base, 150 MHz | Release 1.6, 150 MHz | Release 1.5's ECO, 137 MHz | Release 1.6, 137 MHz |
|---|---|---|---|---|
| Setup, func, slow | +0.590 | +0.564 (`rst_n` input) | +1.223 | +0.564 (`rst_n` input) |
| Setup, func, fast | +3.449 | +3.118 | +3.450 | +3.118 |
| Setup, capture and shift, slow | +0.113 (`out_clk`) | +0.413 (`out_data[1]`); `out_clk` +0.992 in capture and shift (sign-off's timing of the clean run) | +0.112 | +0.413 |
| Hold, func, slow | +0.170 | +0.080 | +0.170 | +0.080 |
| Hold, capture and shift, slow (`host_ready` in shift) | +0.123 | +0.080 capture, +0.124 shift (`host_ready`) | +0.123 | the same |
| Hold, every mode, fast (an input SRAM's `A_DIN`) | +0.039 (+0.042 at `A_DIN`) | +0.021 | +0.039 | +0.021 |
| Removal, fast | | +0.108 (configuration bank) | | +0.108 |
| Port skew, capture and shift | 0.433 | 0.306 | | 0.306 |

The three timings agree within 32 ps with none negative at both clocks
(sign-off / flow / flat at 150 MHz: func setup at slow +0.564 / +0.547 /
+0.532 ns, capture and shift setup at slow +0.413 / +0.400 / +0.387 ns, hold at
fast +0.021 / +0.025 / +0.025 ns; `make r16-timing-check`). The worst hold at
fast is a page writer flop into an input page's `A_DIN` (+0.021 ns, against
+0.042 ns on release 1.5's base), and the worst removal at fast the
configuration bank's (+0.108 ns), padded by hold repair on its short reset
net.

## Release 1.7: output register in a core reset, one die at 150 and 137 MHz

Release 1.7 is release 1.6's function with one RTL change, laid out anew by
release 1.6's flow and signed off as the 150 MHz part and as the 137 MHz part.
In release 1.6 a `CORE_RESET` cleared `out_valid` and `out_data` through the
output register's asynchronous clear at whichever core edge followed the
write, so in about half of the resets the pins changed in the middle of an
`out_clk` period, one core period before the host's sampling edge. The patch
`eco/power/sync_output_clear_rtl.patch` keeps that clear on the chip reset
alone and clears the register at the `out_phase` edge while the core domain is
in reset. The interface specification states the rule once (Output timing):
the soft resets keep to it, and only `rst_n` clears the pins at once. The
revision stays 2, so a host cannot tell release 1.7 from 1.6 by its frames,
and the integration notes ask hosts of releases up to 1.6 to ignore the last
sample before a core reset. The review has a ninth round (rows 66 and 67).

![Routed layout of release 1.7](doc/images/zsr_chip_r16_final.png)

*Routed layout of release 1.7 (`make r16-picture`).*

The release's bench patch adds the run `core_reset_phase`: fourteen long
frames cut by core resets that fall in each quarter of the `out_clk` period,
with the output phase checked without the exemption for core resets that the
other runs keep. It fails on release 1.6's sources and synthesized netlist
(one phase error at each reset on the falling phase, 7 or 8 of 14 at both
clocks) and passes on release 1.7's sources and final netlist. The multicycle
on the host pins now rests on a checked fact: `scripts/output_phase_paths.tcl`
walks back from the host pins through the timing graph with the clear arcs
turned on and passes only the coder's output flops, and the chip reset
synchronizer through their clears, as starts. It fails release 1.6's netlist,
naming the core reset synchronizer and the bank's request flop.

The shift power analysis had given every latch clock gate the group rate, so
the four page gates, which pass every test clock edge in shift, and behind
them the page trees and the twelve `A_CLK` pins were counted at a quarter of
their rate. Each gate now takes the rate that its `SCE` gives it, found by
query, and the analysis fails on a gate it cannot class or whose output reads
another rate (`tests/shift_rate_tests.sh`). Release 1.6's corrected figures
are in its section and its corrected shift IR maps in `handoff/release-1.6`.

The first layout of the mended netlist read the SRAM clock lead 0.885 ns
routed, under its 0.9 ns floor, because this netlist gains 0.06 ns from
placement to routing where release 1.6's gained 0.10 ns. The delay rounds now
aim at the middle of the range with the gain of the netlist being laid out and
keep the first round's step out of the cell's (it also unloads the gate), and
the judged layout took a `buf_4` and a `buf_2` (0.916 ns on placement, 0.999 ns
routed). The run record "Release 1.7" has the trials.

| Target of release 1.7 | Specification | 150 MHz | 137 MHz | Source |
|---|---|---|---|---|
| Output pins in a core reset | change only after a rising edge of `out_clk` | `core_reset_phase` passes at both clocks (7 and 8 of 14 resets on the falling phase fail on release 1.6) | the same | own bench run, extra bench in sign-off |
| Starts of the paths to the host pins | the output register alone (the chip reset through its clear) | 17 output flops and the chip reset synchronizer, 0 failures | the same netlist | own, `make r16-output-phase` |
| Standard-cell power at full load | at most 7.82 mW | 7.141 mW (release 1.6: 7.134) | 6.929 mW (6.923) | own, `make r16-final-checks` |
| Power between frames | at most 1.100 mW | 0.783 mW (0.720) | 0.730 mW (0.671) | own |
| Power between frames over full load | at most 15% | 10.97% | 10.53% | own |
| SRAM macros at full load and between frames | reported | 0.530 and 0.016 mW | 0.545 and 0.016 mW | own |
| Shift power with random fill | reported | 11.84 mW cells, 1.91 mW macros | the same | own |
| Static IR drop at 1.25 x, func and shift | 2% per rail | VDD 0.246/0.147%, VSS 0.239/0.147% | VDD 0.225/0.147%, VSS 0.217/0.147% | own |
| Scan groups, 16 chains shifted | within 5% of a quarter | +0.3, -0.1, +0.1, -0.3% | the same layout | own |
| Hold buffers | under 8% of cell area | 1.28% (376 cells) | the same layout | own |
| SRAM clock lead, routed | 0.9 to 1.0 ns at slow | 0.999 ns (typical 0.619, fast 0.414) | the same | `scripts/advance_check.py` |
| Downsizing | keep 1.075 ns where a register path had it | 3,402 um2 removed, no flop lost it | | tree stage's report |
| Spare reach to the farthest cell | every register, two clusters within 200 um | 192.1 um at most; 88 clusters, 2,028 spares | | `make r16-map` |
| Flops without a reset marked unknown | counted | 2,432 of 3,004 chain flops | | scan description |
| Equivalence with the patched RTL | EQUIVALENT | EQUIVALENT | | own, sign-off `equiv` |
| Equivalence with release 1.5's ECO RTL and the output register's patch, revision 1 | EQUIVALENT | EQUIVALENT on the final netlist in enable form (23 gates taken out, 490 registers, 12 macros; the three planted faults fail it) | | own, `make r16-equivalence-r15` |
| Release 1.5's bench and `core_reset_phase` on the final netlist | pass | 21 of 21 runs | | `make r16-netlist-bench` |
| Release 1.2's bench on the final netlist | fails only on the revision and the CRC | `RELEASED BENCH REVISION MISMATCH` (2 of 187 words differ) | | `make r16-released-bench` |
| Mutants of the chip bench | at least 85% | 30 of 30 with the extra benches (2 proved equivalent), control 19 of 20; 27 of 30 by the chip bench alone at a release (2 proved equivalent), control 19 of 20 | the same | sign-off `mutants` |
| Mutants of the changed units alone | at least 85% | 29 of 30 with the extra benches and watches, 23 of 30 by the design's own bench; control 20 and 19 of 20 (the design's bench misses, pending) | | `signoff/zsr_chip_power_units.toml` |

| Worst slack, ns | Release 1.6, 150 MHz | Release 1.7, 150 MHz | Release 1.6, 137 MHz | Release 1.7, 137 MHz |
|---|---|---|---|---|
| Setup, func, slow | +0.564 (`rst_n` input) | +0.732 (an input SRAM's `A_DOUT` into its read data register) | +0.564 (`rst_n` input) | +1.333 |
| Setup, func, fast | +3.118 | +3.455 | +3.118 | +3.455 |
| Setup, capture and shift, slow | +0.413 (`out_data[1]`) | +0.290 (`out_data[11]`, the divider flop at a chain's end) | +0.413 | +0.290 |
| Hold, func, slow | +0.080 | +0.097 | +0.080 | +0.097 |
| Hold, capture and shift, slow | +0.080 capture, +0.124 shift (`host_ready`) | +0.097 capture, +0.216 shift | the same | the same |
| Hold, every mode, fast (an input SRAM's `A_DIN`) | +0.021 | +0.029 | +0.021 | +0.029 |
| Host outputs' hold, func, fast | | +0.383 (`out_data[13]`) | | +0.383 |
| Removal, fast | +0.108 (configuration bank) | +0.161 (link FIFO read pointer) | +0.108 | +0.161 |
| Port skew, capture and shift | 0.306 | 0.213 | 0.306 | 0.213 |
| Static IR drop, workload, sign-off | | VDD 0.197%, VSS 0.191% (limit 1.6%) | | 0.180% on the worse rail |

The three timings agree within 48 ps with none negative at both clocks
(sign-off / flow / flat at 150 MHz: func setup at slow +0.732 / +0.720 /
+0.720 ns, capture and shift setup at slow +0.290 / +0.255 / +0.242 ns, hold
at fast +0.029 / +0.032 / +0.032 ns; `make r16-timing-check`). The worst hold
at fast is a page writer flop into an input page's `A_DIN`, as in release 1.6.
Both whole sign-off runs (`--record`, 66 and 68 minutes at 6 jobs each, side by side with CI)
gave SIGNOFF PASS with 30 checks passed, and the mutant check caught 30 of 30
(2 proved equivalent) and 19 of 20 in control logic. The `--release` runs of both configurations on the
same build gave SIGNOFF PASS with 31 checks (53 and 57 minutes at 3 jobs each,
beside a clean `make signoff`). At a release the mutant check counts the
design's bench alone, 27 of 30 at both clocks, with release 1.6's three
survivors (the shift guard's access mutant, an input page gate's enable held
high, and the restart address bit that `config_alias` catches).

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, and
`doc/threshold_eco.rst` for release 1.2, `doc/timing_eco.rst` for
release 1.3, `doc/speed_grade.rst` for the 150 MHz grade, `doc/spare_cells.rst`
for release 1.5, `doc/power_recovery.rst` for releases 1.6 and 1.7), the review with nine rounds of
findings (`doc/design_review.rst`), the RTL, its reference model and testbench, the constraints of the three modes, synthesis,
the floorplan at 50% starting utilization with a pad ring that sets a
2,468.3 um die and keeps every VDD and IOVDD pad 1 um from its neighbours, a power grid with a TopMetal1 strap pair down every SRAM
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
has a fifth round on its plan. Release 1.4 is the 150 MHz grade above, laid
out by the flow's stages in the sign-off view, signed off with its own checks,
hand-off and read-back; the review has a sixth round on its plan and on the
flow's view. Release 1.5 is the base with spare cells and its metal ECO above:
the base signed off, the ECO at 150 and 137 MHz signed off but for the tool
row below, with their own checks, the layer comparison of the two GDS, the
hand-off at both clocks and a seventh review round on the plan. Release 1.6
is the base of revision 2 above, with its power breakdown, page and
register-level clock gates, downsizing, own checks and hand-off at both clocks
and an eighth review round. Release 1.7 is that base laid out again with the
output register's clear at the `out_clk` phase, the bench run and path check
that hold the pins to that phase through a core reset, the corrected shift
analysis (run again on release 1.6's layout, whose shift IR maps it replaces),
own checks and hand-off at both clocks and a ninth review round. The
interface specification, the design plan and the integration notes were then
corrected in twelve places to what release 1.7 does (commit e034b34; run
record "Release 1.7", section "Specification corrections"). Release 1.8 is
the mended pad ring above: every part laid out again from its sources, with
the test clock's delay cell at the link where the port skew called for it,
the pad ring deck check on every GDS, every part's own checks, hand-off views
and whole sign-off runs.

The bench passes all twelve runs and covers every RTL line and branch. Its
mutant runs, with the shift guard bench that watches every SRAM macro through
a random shift, catch 30 of 30 drawn mutants and 19 of 20 in control logic.
The RTL froze at commit f84e218 and is locked as released. Release 1.2's
change is a patch in `eco/`, applied to a copy at build time.

Open: `signoff/pending` holds one row for the ECO's two configurations
(`zsr_chip_metal*:goals:cells_added` and `cells_removed`), whose reason starts
with `tool:`: the command counts the two instances that have no connected pin
as a cell added and a cell removed, while its own `frozen` check reads no
change and its netlists hold both. `make metal-cells` stands in (0 added,
removed, resized or moved). So release 1.5's ECO gives SIGNOFF OPEN, not
SIGNOFF PASS, at both clocks; the whole runs on release 1.8's layouts, with
the command's version 1.6d, counted the same. Mutants drawn over release 1.7's changed units
alone (`signoff/pending`, `r16-mutants-changed-units`: the units of the power
patches and the run length coder) are caught 29 of 30 by the chip bench with
the release's extra benches and watches, but 23 of 30 by the design's own
bench, the twelve runs of release 1.5's bench that a release run counts,
against 85%. That bench must run unchanged and the design description holds at
most twelve runs and no bound module, so the release's own runs and watches
count only as extra benches. The proof against release 1.5's RTL (with the
output register's patch) that the new gates change no register's content is
made on the final netlist in enable form (run record "Release 1.6",
"Equivalence with release 1.5's ECO RTL"). It holds `test_mode` at 0, so
capture mode rests on the bench alone.
Known weaknesses:

- The pad ring deck check cuts the ring with the top's shapes within 5 um of a
  ring cell. A rule between a pad's inside and a shape of the top farther
  away than that is read neither there nor by the sign-off command, which
  reads nothing inside a pad.
- Once, on release 1.3's GDS of release 1.8, the maximal deck of the pad ring
  deck check ended in a segmentation fault of the DRC engine (exit 11), which
  failed the part's checks; a second run on the same GDS passed both decks.
  The cause is not known.
- Release 1.7's routed SRAM clock lead is 0.999 ns, 1 ps under the top of
  its 0.9 to 1.0 ns range. The delay rounds' steps (0.06 to 0.12 ns) are about
  as wide as the range, and the gain from placement to routing was 0.06 ns on
  this netlist against 0.10 to 0.11 ns on release 1.6's, so the aim rests on a
  gain set per netlist and the routed lead is checked.
- Release 1.7's worst hold at fast is +0.029 ns (a page writer flop into an
  input page's `A_DIN`), against +0.039 ns on release 1.5's base, and its
  worst removal at fast is +0.161 ns (the link FIFO's read pointer reset).
- Revision 2 is shared by releases 1.6 and 1.7, so a host cannot tell from the
  frames whether the output pins keep `out_clk`'s phase through a core reset.
- The bench checks that sending resumes within 8 `out_clk` cycles of
  `host_ready` rising only in a paused frame. Between frames the bound rests
  on the coder's design and on one-off runs (at most 3 edges), and the late
  case of the `out_clk` and `link_hold` start bounds after `rst_n` (one edge
  more, when a synchronizer misses `rst_n`'s release) on reasoning, since the
  simulations have no recovery window.
- Release 1.7 has 88 spare clusters (2,028 spares) against release 1.6's 102
  (2,350), since the lattice is chosen 35 um short of the reach so that every
  cell of a register's two clusters is within 200 um, and that gives a
  different count on each placement.
- The mutants of the chip bench are drawn over the whole design (release 1.7: 30 of 30
  caught with the extra benches, 27 of 30 by the chip bench alone at a
  release).
  Drawn over the changed units alone they caught 25 of
  30 on the sources before the register-level gates, 19 of 30 on release
  1.6's sources, 21 of 30 once release 1.6's extra bench was added, and 29 of
  30 with the gate, reset and data clock watches (run record "Release 1.6",
  "Mutants of the changed units"); with the run length coder in the draw on
  release 1.7's sources, 29 of 30 (23 of 30 by the design's bench alone). Eight of the nine survivors were seen only
  by watches bound inside the design (clock edges between frames and in shift,
  the reset bypass, the read data register's edge), not at a pin. The last is
  in the link reset's acknowledgment, which by reasoning (not proved) reaches
  the bank within the 16 cycles it waits anyway. The data clock watch runs in
  the changed-units draw alone, because the sign-off configurations' mutant
  runs flatten the module it binds into.

- Release 1.5's spares are 10.2% of the placed cells, not a few percent: two
  clusters within reach of every register, those in the SRAM channels and
  beside the pads included, take 92 clusters, and many lattice points hold
  two. The spare map measures the reach to a cluster's middle (largest second
  distance 182.3 um); counted to the farthest cell, one register is at
  202.6 um from its second cluster.
- Release 1.5's power between frames rose by 36 uW over release 1.4's, of
  which the spares' leakage is 1.2 uW and the clock tree of seven sinks a leaf
  about 30 uW; the ratio fell to 14.05%, since full load rose more.
- From an unknown start the `test_mode` run of the bench fails on the base's
  and the ECO's netlists alike (registers without a reset shift unknowns to
  `out_data`), so the ECO's own netlist bench starts from a random state, as
  the command's gate simulation does.
- The scan descriptions of releases 1.3 and 1.4 mark only the inverted
  threshold bit, while 42 more registers that reset to one shift out their
  inverse. Release 1.5's descriptions mark all 43, and scan errata beside the
  released descriptions of releases 1.3 and 1.4 list the 42 (`make
  scan-errata-check`).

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
  (hold) more port margin than sign-off at slow (the grade's up to 24 ps and
  27 ps), which the read-back shows and
  does not judge, and its check of the flow's reports against the flat timing
  fails only a report above the flat figure.
- Releases 1.1 to 1.3 keep the flow's old repair view so that they rebuild
  byte for byte: joined constraints with `test_mode` and `scan_en` free, both
  corners in one session, nominal RC and the database's cut resistances.
  Only the 150 MHz grade is laid out in the sign-off view. In release 1.3 the
  link lanes' and `rst_n`'s hold cells from that view were left, since none
  is near a bound.
- The grade's tightest paths are the capture and shift outputs at slow
  (`out_clk` +0.116 ns in sign-off; +0.113 ns on release 1.5's base and
  +0.112 ns on its ECO), which carry the four buffers that put the register
  trees behind the SRAM clock. Its power between frames is 14.3% of full
  load, against the 15% target (release 1.5: 14.05% at 150 MHz).
- The grade's hold trim covers the buffer trees of `host_ready` and `rst_n`
  and counts a removed cell's delay against every cell above or below it,
  which is conservative where paths part. `host_ready` keeps +0.101 ns of hold
  at slow in capture and shift (+0.123 ns on release 1.5's base and ECO).
- The compare check of the grade runs with `--partial`: after a fresh
  synthesis and repair, counters 7 and 9 read parts of their compare outside
  the compare's cone, which the strict form (for the ECO's netlists) fails.
  The whole new-rule compare is found in every cone, the check fails on
  release 1.1's compares, and equivalence with the patched RTL covers the
  function.
- The grade's repair margins are derived from routed comparisons; the
  estimate's own error at placement is not measured, and the grade's layout
  kept the 137 MHz part's floorplan with one change at the channel mouths.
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

    make check      # the checks of every landing (9 minutes for commit f2d5fb8 in a clean clone with an empty HOME)
    make signoff    # releases 1.1 to 1.3 in turn, the 150 MHz grade, release 1.5's base and ECO and release 1.7 beside them: layout to GDS, own checks, hand-off, sign-off command (3 hours 41 minutes for commit e034b34 on 15 cores)
    make help       # the stages

`make check` runs the sign-off command's lock, design, bench, mutant and
coverage checks, the flow through placement and a global-route trial (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply or route overflow), the equivalence of
the placed netlist with the RTL, the early sign-off run on the placed layout,
the floorplan, layer and scan checks, the design and bench checks of the
release 1.2 and 1.3 configurations, of the 150 MHz grade and of release 1.5's
base and ECO on the patched sources, the grade's and the base's flow through
placement and a global-route trial with the base's spare map, and the tests
that show each own check failing on a bad input. `.ci/run` calls it.

The project needs the installed sign-off command `signoff`, which judges the
design, and the synthesis, layout, simulation and equivalence tools described
in `tools/README.rst`, with the IHP SG13G2 kit in `$PDK_ROOT` and the flow
scripts' platform files in `$FLOW_HOME`. Builds go to `build/`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `zsr_chip`, one module per file |
| `tb/` | reference model, self-checking chip testbench, SRAM shift watch |
| `eco/` | patches of release 1.2 to the RTL, the model and the bench, and the ECO's design description; release 1.5's in `eco/spare` (the base) and `eco/metal` (the metal ECO); releases 1.6 and 1.7's in `eco/power` with their design descriptions |
| `grade150/` | design description of the 150 MHz grade |
| `signoff/` | sign-off configurations of releases 1.1 (`zsr_chip`), 1.2 (`zsr_chip_eco`), 1.3 (`zsr_chip_r13`), the 150 MHz grade (`zsr_chip_150`), release 1.5's base (`zsr_chip_spare`) and its ECO at 150 and 137 MHz (`zsr_chip_metal`, `zsr_chip_metal_137`), release 1.7 at 150 and 137 MHz (`zsr_chip_power`, `zsr_chip_power_137`, and `zsr_chip_power_units` for the changed units' mutants), their shared part, locked limits, pending items |
| `sdc/` | constraints by mode: `func`, `capture`, `shift`, `flow` for the layout, and the bond pad load of release 1.3 and the grade; the core period from `ZSR_CORE_PERIOD` |
| `flow/` | layout stages and their settings |
| `tools/` | synthesis script, tool command lines, tool versions |
| `scripts/`, `tests/` | own checks and the tests that make them fail |
| `doc/` | specification, review, integration notes |
| `handoff/` | hand-off views: LEF, Liberty, SDC, scan description, IR maps; release 1.1's at the top (release 1.2 shares them), release 1.3's in `release-1.3/`, the 150 MHz grade's in `grade-150/`, release 1.5's in `release-1.5/` and its base's spare map in `spare-base/`, release 1.6's in `release-1.6/` and release 1.7's in `release-1.7/` |
| `runs/` | table and records of the runs |
