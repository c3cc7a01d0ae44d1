Release 1.0
===========

Release 1.0 is commit e6eba70. It was built and judged in a fresh clone of
that commit with an empty build folder, so that every result came from the
committed files:

.. code-block:: text

   git clone <repository> clean && cd clean
   mkdir -p /var/cache/zsr/clean_build && ln -s /var/cache/zsr/clean_build build
   make signoff
   signoff run signoff/zsr_chip.toml --release --out build/signoff/release -j 8

``make signoff`` took 38 minutes on 8 cores: the flow from synthesis to the
GDS, the own checks, the sign-off run with every check, and the Liberty
read-back. The release run took 14 minutes on the same build.

Whole sign-off run
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  slack        63 of 63 items passed, 189 s
   PASS  ir           2 of 2 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  lvs          23 of 23 items passed, 711 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 135 s
   PASS  record       22 of 22 items passed, 0 s
   figures: synth_cells=12270 die_area_um2=6.0554e+06 core_area_um2=2.7032e+06
            cell_area_um2=3.3745e+05 wire_length_um=1.6339e+06 power_mw=23.165
            period_ns=7.299 setup_slack_ns=0.40793 hold_slack_ns=0.10812
   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels

The mutant check caught 30 of 30 drawn mutants, the shift guard bench
included, and 19 of 20 in control logic. The IR check gave 0.116% on VDD
(1.26 mV) and 0.110% on VSS (1.18 mV) at the workload's power.

The own checks of the same run:

.. code-block:: text

   PASS func VDD: 0.123 % (1.326 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.116 % (1.257 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.099 % (1.064 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.094 % (1.016 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 0.9308 mW, full load 7.1009 mW, ratio 13.11 % (limit 15 %)
   PASS hold buffers in final.odb: 463 cells, 4699.3 um2 of 337414.9 um2 standard-cell area, 1.39 % (limit 8 %)
   TM2.bR check passed
   scan group check: all passed
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   floorplan check: all passed
   PASS slow: Liberty read-back against the flat timing
   PASS typical: Liberty read-back against the flat timing
   PASS fast: Liberty read-back against the flat timing

Release run
-----------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 452 s
         note: survivor 9 (all): rtl/sram_256x64.sv:18: 'test_mode && scan_en' stuck at 0, ...
         note: survivor 101 (control): rtl/scanner.sv:209: u_core.u_scanner.start inverted ...
   PASS  lvs          23 of 23 items passed, 596 s
   PASS  drc          3 of 3 items passed, 685 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 129 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels

At a release the mutant check counts the chip bench alone, so the shift guard
mutant survives there and the count is 29 of 30 (bar 85%), with 19 of 20 in
control logic (bar 70%). Coverage stays at 582 of 582 lines and 252 of 252
branches by the chip bench alone. The release DRC leaves out the kit's extra
rules for a design of this size, as the note says; they were not run
separately. The frozen check has nothing to judge (no ECO configuration), and
the levels check none (no hardened block).
