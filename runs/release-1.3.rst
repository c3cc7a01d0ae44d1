Release 1.3
===========

Release 1.3 is release 1.2 signed off on the kit's cell Liberty, with the bond
pad load in every timing, views timed as sign-off times, and the timing ECO on
``host_ready``'s path (specification "Release 1.3: the kit's cell Liberty and
the timing ECO"). It is commit d3a24c7. Releases 1.1 and 1.2 were built and
judged again from the same commit, since ``make signoff`` builds all three in
turn from a fresh clone with an empty build folder:

.. code-block:: text

   git clone <repository> clean && cd clean
   mkdir -p /var/cache/zsr/clean13 && ln -s /var/cache/zsr/clean13 build
   make signoff CORES=8
   signoff run signoff/zsr_chip.toml --release --out build/signoff/release -j 6
   signoff run signoff/zsr_chip_eco.toml --release --out build/signoff/release_eco -j 6
   signoff run signoff/zsr_chip_r13.toml --release --out build/signoff/release_r13 -j 10

``make signoff`` took 100 minutes on 8 cores (6,010 s, exit 0). The final
DEFs of releases 1.1 and 1.2 have the same checksums as those of the release
1.1 and 1.2 run at commit f74ea39, so nothing that release 1.3 added reached
their layouts. Release 1.3's final DEF and every figure below equal those of
the working build in run record "Timing ECO of release 1.3".

Sign-off runs
-------------

Releases 1.1 and 1.2 passed as before (``SIGNOFF PASS zsr_chip: 32 passed``,
``SIGNOFF PASS zsr_chip_eco: 31 passed``), with the Liberty read-back of
release 1.1 and every own check of both, and the same figures as in run record
"Release 1.1 and 1.2". Release 1.3's whole run:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 83 s
   PASS  electrical   28 of 28 items passed, 165 s
   PASS  slack        63 of 63 items passed, 165 s
   PASS  gatesim      24 of 24 items passed, 300 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  ir           2 of 2 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  lvs          23 of 23 items passed, 555 s
   PASS  drc          3 of 3 items passed, 1160 s
         note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=12204 cell_area_um2=3.3758e+05 power_mw=23.368 setup_slack_ns=0.29396 hold_slack_ns=0.088111
   SIGNOFF PASS zsr_chip_r13: 32 passed; not applicable: levels, faults

The DRC ran the main deck and the 292 extra rules, and none fired.

Release 1.3's own checks
------------------------

.. code-block:: text

   PASS func VDD: 0.146 % (1.582 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.138 % (1.486 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.123 % (1.327 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.117 % (1.267 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 1.1353 mW, full load 8.2262 mW, ratio 13.80 % (limit 15 %)
   PASS hold buffers in final.odb: 462 cells, 4684.8 um2 of 337545.5 um2 standard-cell area, 1.39 % (limit 8 %)
   scan group check: all passed
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   TM2.bR check passed
   floorplan check: all passed
   16 of 16 compares are 'at or above' on all 16777216 inputs
   Verdict: EQUIVALENT (exit 0)
   PASS scan DEF: 16 chains and 3019 cells read by the DEF reader
   PASS build/r13/handoff/zsr_chip_max.spef: 51 pad nets, 0.1344 to 0.1344 pF (range 0.085 to 0.155 pF)
   timing signs: 30 figures, 0 failed
   FAIL build/eco/flat/func_slow.tsv: setup slack -0.103 ns        (the check's test, on release 1.2)
   bound host_ready setup: flat +0.7453 ns PASS, sign-off +0.7738 ns, Liberty +2.9787 ns not judged
   bound rst_n setup: flat +0.8483 ns PASS, sign-off +0.8735 ns, Liberty +2.6232 ns not judged
   bound link_hold setup: flat +1.7215 ns PASS, Liberty -0.8466 ns not judged
   PASS slow: Liberty read-back against the flat timing
   PASS typical: Liberty read-back against the flat timing
   PASS fast: Liberty read-back against the flat timing
   readback tests: 3 passed, 0 failed

The timing sign check covers the flow's nine final reports and the six flat
tables of release 1.3. The worst figures by mode and corner are in run record
"Timing ECO of release 1.3".

Release runs
------------

Release 1.1 (13 minutes) and release 1.2 (11 minutes), on the same build:

.. code-block:: text

   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 (11 minutes):

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 351 s
   PASS  lvs          23 of 23 items passed, 574 s
   PASS  drc          3 of 3 items passed, 662 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip_r13: 32 passed; not applicable: levels, faults

At a release the mutant check counts the chip bench alone, so the shift guard
mutant survives there (29 of 30, bar 85%), and the control mutant 101 is the
one shown equivalent in run record "Threshold mutant". The release runs leave
the extra DRC rules out, as their notes say; the whole runs above ran them on
the same GDS files and none fired. Release 1.3's configuration lists no
[[fault]] of its own; the chip's planted faults are judged in release 1.1's
runs, whose RTL and constraints release 1.3 shares.
