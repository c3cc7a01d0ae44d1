Release 1.1 and 1.2
===================

Release 1.1 is the layout of release 1.0 signed off again with the kit's whole
DRC deck, hand-off views at their RC corners on sign-off's cell Liberty, and
the own IR analysis with the clock load corrected. Release 1.2 is release 1.1
with the threshold rule ECO. Both are commit f74ea39. They were built and
judged in a fresh clone of that commit with an empty build folder, so that
every result came from the committed files:

.. code-block:: text

   git clone <repository> clean && cd clean
   mkdir -p /var/cache/zsr/clean11 && ln -s /var/cache/zsr/clean11 build
   make signoff
   signoff run signoff/zsr_chip.toml --release --out build/signoff/release -j 6
   signoff run signoff/zsr_chip_eco.toml --release --out build/signoff/release_eco -j 6

``make signoff`` took 75 minutes on 8 cores: the flow from synthesis to the
GDS, the own checks, the release's sign-off run with every check, the Liberty
read-back, then the ECO from the patched sources to its GDS, its own checks
and its sign-off run.

Release 1.1: whole sign-off run
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 86 s
   PASS  ir           2 of 2 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  lvs          23 of 23 items passed, 608 s
   PASS  drc          3 of 3 items passed, 1301 s
         note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 155 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels

The DRC ran the main deck and all 292 extra rules (six parts, logs
``drc/extra*.log``), and no rule fired. The figures equal release 1.0's, as
the layout is the same: setup +0.408 ns, hold +0.108 ns, 23.16 mW, IR 0.116%
on VDD (1.26 mV), 18,494 placed cells.

The own checks of the same run:

.. code-block:: text

   PASS func VDD: 0.146 % (1.582 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.138 % (1.486 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.123 % (1.327 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.117 % (1.266 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 1.1348 mW, full load 8.2245 mW, ratio 13.80 % (limit 15 %)
   PASS hold buffers in final.odb: 463 cells, 4699.3 um2 of 337414.9 um2 standard-cell area, 1.39 % (limit 8 %)
   TM2.bR check passed
   scan group check: all passed
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   floorplan check: all passed
   slow: clock-to-output against out_clk, late: Liberty less flat +4.8 to +7.1 ps over 17 outputs (limit 15 ps)
   slow: clock-to-output against out_clk, late: Liberty less sign-off +80.0 to +95.1 ps over 5 outputs in the sign-off reports, not judged
   PASS slow: Liberty read-back against the flat timing
   PASS typical: Liberty read-back against the flat timing
   PASS fast: Liberty read-back against the flat timing

The own IR figures are higher than release 1.0's (0.123% func VDD then)
because the own power run now carries the wire load that it lacked (run
record "Power grid", section "Clock load of the own analysis"), and the
power between frames went from 13.1% to 13.8% for the same reason.

Release 1.2: the ECO's whole sign-off run
-----------------------------------------

The ECO stage (``make eco-layout``) ran on the final database that the same
run had just built, and the ECO's own checks and sign-off followed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 172 s
   PASS  slack        63 of 63 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=12204 cell_area_um2=3.3759e+05 power_mw=23.163
            setup_slack_ns=0.40799 hold_slack_ns=0.10812 page_cycles_times_width=4096
   frozen: cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39
   SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The own checks on the ECO's final layout:

.. code-block:: text

   PASS func VDD: 0.146 % (1.582 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.138 % (1.486 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.123 % (1.327 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.117 % (1.267 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 1.1353 mW, full load 8.2262 mW, ratio 13.80 % (limit 15 %)
   PASS hold buffers in final.odb: 463 cells, 4699.3 um2 of 337560.0 um2 standard-cell area, 1.39 % (limit 8 %)
   scan group check: all passed
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   TM2.bR check passed
   floorplan check: all passed
   16 of 16 compares are 'at or above' on all 16777216 inputs
   2 passed, 0 failed
   RELEASED BENCH EQUAL-THRESHOLD MISMATCH: the chip sent the counters at or above the threshold,
   the released bench expected those above it

The second-last line is the test of the compare check (it fails on the
release's netlist and passes on the ECO's synthesis). The team's equivalence
checker proved the ECO's final netlist equal to the patched RTL in the same
run (``make eco-equivalence``, exit 0). The power runs of the ECO take their
activity from the patched bench. The
released bench, run on the ECO's final netlist, fails at the first frame with
113 entries equal to the threshold, which is the change asked for. The ECO's
figures differ from the release's only in the 16 added cells (145 um2), and
the sign-off slack is the same in every mode and corner.


Release runs
------------

Release 1.1, ``signoff run signoff/zsr_chip.toml --release`` on the same build
(17 minutes):

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 615 s
         note: survivor 9 (all): rtl/sram_256x64.sv:18: 'test_mode && scan_en' stuck at 0, ...
         note: survivor 101 (control): rtl/scanner.sv:209: u_core.u_scanner.start inverted ...
   PASS  lvs          23 of 23 items passed, 658 s
   PASS  drc          3 of 3 items passed, 878 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 138 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels

Release 1.2, ``signoff run signoff/zsr_chip_eco.toml --release`` on the same
build (12 minutes):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 411 s
         note: survivor 9 (all): .../eco/source/rtl/sram_256x64.sv:18: 'test_mode && scan_en' stuck at 0, ...
         note: survivor 101 (control): .../eco/source/rtl/scanner.sv:213: u_core.u_scanner.start inverted ...
   PASS  lvs          23 of 23 items passed, 594 s
   PASS  drc          3 of 3 items passed, 687 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO configuration has no [[rebuilt]] view and no [[fault]] of its own.
The release's faults and hand-off views are judged in the release's run.

At a release the mutant check counts the chip bench alone, so the shift guard
mutant survives there (29 of 30, bar 85%), and the control mutant 101 is the
one shown equivalent in run record "Threshold mutant". The release runs leave
the extra DRC rules out, as their notes say; the whole runs above ran them on
the same GDS files and none fired.

