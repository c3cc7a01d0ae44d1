Release 1.4
===========

Release 1.4 is the 150 MHz speed grade: release 1.2's function laid out from
its patched sources with a 6.666 ns core clock, by the flow's stages in the
sign-off view (specification "The 150 MHz speed grade", run record "150 MHz
speed grade"). It is commit 731166a. ``make signoff`` builds and judges
releases 1.1, 1.2 and 1.3 and the grade from a fresh clone with an empty
build folder, the releases' chain and the grade side by side:

.. code-block:: text

   git clone <repository> clean && cd clean
   mkdir -p /var/cache/zsr/clean14 && ln -s /var/cache/zsr/clean14 build
   make signoff CORES=8
   signoff run signoff/zsr_chip.toml --release --out build/signoff/release -j 6
   signoff run signoff/zsr_chip_eco.toml --release --out build/signoff/release_eco -j 6
   signoff run signoff/zsr_chip_r13.toml --release --out build/signoff/release_r13 -j 6
   signoff run signoff/zsr_chip_150.toml --release --out build/signoff/release_150 -j 6

``make signoff`` took 98 minutes on 15 cores (1:38:18 wall clock, exit 0,
7.5 GB in the largest process), against 100 minutes for the three releases alone at
release 1.3. The releases' chain set the time; the grade's lane, layout to
read-back, ended 34 minutes in. The sign-off runs took 8 threads in the
releases' chain and 6 in the grade's. The final DEFs of releases 1.1 to 1.3
have the checksums of release 1.3's clean run (``make release-defs-check``,
in ``make signoff``), so nothing that release 1.4 added reached their
layouts.

The log marks each line that a check's own test expects to fail, 17 in
all, with ``expected:``, for example:

.. code-block:: text

   expected: FAIL build/eco/flat/func_slow.tsv: setup slack -0.103 ns
   expected: RELEASED BENCH EQUAL-THRESHOLD MISMATCH: the chip sent the counters at or above the threshold, ...
   expected: FAIL fast host_ready setup: the flat timing misses its bound by 0.0500 ns

Sign-off runs
-------------

The grade's whole run, with the kit's extra DRC rules:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  bench        17 of 17 items passed, 264 s
   PASS  slack        63 of 63 items passed, 266 s
   PASS  power        4 of 4 items passed, 313 s
   PASS  ir           2 of 2 items passed, 365 s
   PASS  lvs          23 of 23 items passed, 591 s
   PASS  gatesim      24 of 24 items passed, 752 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1160 s
         note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=12269 cell_area_um2=3.3182e+05 power_mw=24.581 period_ns=6.666 setup_slack_ns=0.11607 hold_slack_ns=0.046171
   SIGNOFF PASS zsr_chip_150: 31 passed; not applicable: frozen, levels, faults

Releases 1.1 to 1.3 passed as before, each with its own checks, hand-off,
Liberty read-back and sign check, and the same figures as in run record
"Release 1.3":

.. code-block:: text

   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zsr_chip_r13: 32 passed; not applicable: levels, faults

.. list-table:: Sign-off figures of the four configurations
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cell area (um2)
   * - ``zsr_chip``, release 1.1
     - +0.408
     - +0.108
     - 23.16
     - 337,448
   * - ``zsr_chip_eco``, release 1.2
     - +0.408
     - +0.108
     - 23.16
     - 337,593
   * - ``zsr_chip_r13``, release 1.3
     - +0.294
     - +0.088
     - 23.37
     - 337,578
   * - ``zsr_chip_150``, release 1.4
     - +0.116
     - +0.046
     - 24.58
     - 331,823

The grade's own checks
----------------------

.. code-block:: text

   PASS func VDD: 0.183 % (1.973 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.210 % (2.263 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.135 % (1.453 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.132 % (1.423 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 1.2573 mW, full load 8.8133 mW, ratio 14.27 % (limit 15 %)
   PASS hold buffers in final.odb: 289 cells, 4111.4 um2 of 331773.9 um2 standard-cell area, 1.24 % (limit 8 %)
   scan group check: all passed
   scan shift passed: 16 chains, 944 test_clk edges
   TM2.bR check passed
   floorplan check: all passed
   16 of 16 compares are 'at or above' on all 16777216 inputs
   Verdict: EQUIVALENT (exit 0)
   PASS build/g150/handoff/zsr_chip_max.spef: 51 pad nets, 0.1344 to 0.1344 pF (range 0.085 to 0.155 pF)
   PASS scan DEF: 16 chains and 3019 cells read by the DEF reader
   timing signs: 30 figures, 0 failed
   bound host_ready setup: flat +1.6208 ns PASS, sign-off +1.6418 ns, Liberty +3.7924 ns not judged
   bound rst_n setup: flat +1.0526 ns PASS, sign-off +1.0829 ns, Liberty +3.2397 ns not judged
   bound link_hold setup: flat +1.7397 ns PASS, Liberty -0.7276 ns not judged
   PASS slow: Liberty read-back against the flat timing
   PASS typical: Liberty read-back against the flat timing
   PASS fast: Liberty read-back against the flat timing
   readback tests: 3 passed, 0 failed

The grade's final DEF has the same checksum as that of the working build's
layout run 11, so every figure of run record "150 MHz speed grade" holds for
this commit.

Release runs
------------

The four release runs ran on the same build, two at a time. The grade's took
12 minutes:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  lvs          23 of 23 items passed, 619 s
   PASS  drc          3 of 3 items passed, 710 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip_150: 31 passed; not applicable: frozen, levels, faults

Releases 1.1 (16 minutes), 1.2 (12 minutes) and 1.3 (12 minutes):

.. code-block:: text

   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zsr_chip_r13: 32 passed; not applicable: levels, faults

At a release the mutant check counts the chip bench alone, so the shift guard
mutant survives there, and the control mutant 101 is the one shown equivalent
in run record "Threshold mutant". The release runs leave the extra DRC rules
out, as their notes say; the whole runs above ran them on the same GDS files
and none fired.
