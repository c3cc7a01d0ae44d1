Whole sign-off runs
===================

``make signoff`` builds from synthesis to the GDS, runs the project's own
checks on the final layout and netlist, and then the sign-off command with
every check.

First run
---------

Commit 89ef2a0. Every check but ``drc`` passed:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       18 of 18 items passed
   PASS  electrical   28 of 28 items passed
   PASS  crossings    12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          24 of 24 items passed, 890 s
   FAIL  drc          3 of 5 items passed, 1046 s
         fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
         fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'
   figures: setup_slack_ns=0.17381 hold_slack_ns=0.10938 power_mw=22.924 cell_area_um2=3.3034e+05

The seven markers sat on the new straps from the north and south supply pads
to the core ring, which were as wide as the pad pins allowed (37 um on
TopMetal1, 65 um on TopMetal2). Top metal wider than 30 um needs slits. The
straps are now at most 29 um wide, centred on the pin, which still carries
several times the core current.

The own checks on the same layout:

.. code-block:: text

   PASS func VDD: 1.150 % (12.423 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.143 % (1.543 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.858 % (9.265 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.455 % (4.909 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 0.8497 mW, full load 6.9731 mW, ratio 12.19 % (limit 15 %)
   PASS hold buffers in final.odb: 637 cells, 6883.8 um2 of 330280.7 um2 standard-cell area, 2.08 % (limit 8 %)
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   OPEN utilization            0.447 placed, allowed 0.49 to 0.62 (listed in signoff/pending)

Second run
----------

Commit febe48c, the straps narrowed. Every check passes:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed     drop/VDD 0.095648 % (at most 1.6), drop/VSS 0.074722 %
   PASS  power        4 of 4 items passed     total 22.9 mW on the run test=workload, corner slow_1p08V_125C
   PASS  clocks       18 of 18 items passed   slew 55.744 ps (at most 150), port skew 0.424 ns (at most 0.5)
   PASS  routing      6 of 6 items passed     0 violations, 0 opens, 0 shorts, 0 nets above Metal5
   PASS  lvs          24 of 24 items passed, 811 s
   PASS  drc          3 of 3 items passed, 1039 s
   figures: setup_slack_ns=0.17226 hold_slack_ns=0.10953 cell_area_um2=3.3123e+05 power_mw=22.902
   SIGNOFF PASS zsr_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. The own checks on the same
layout:

.. code-block:: text

   PASS func VDD: 0.631 % (6.819 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.151 % (1.635 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.542 % (5.857 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.592 % (6.394 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 0.8497 mW, full load 6.9738 mW, ratio 12.18 % (limit 15 %)
   PASS hold buffers in final.odb: 761 cells, 7841.8 um2 of 331171.5 um2 standard-cell area, 2.37 % (limit 8 %)
   PASS group on u_core/u_test_control/_07_           753 flops   +0.3% behind 7 gates
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges
   OPEN utilization            0.448 placed, allowed 0.49 to 0.62 (listed in signoff/pending)

The own IR analysis read several times the sign-off command's drop on the
same layout (0.63% at 1.25 times against 0.096% at 1.0 times on VDD). The
cause was later found in the own analysis, which now gives 0.076% on that
layout (run record "Power grid", section "Own analysis against the
sign-off"). The maps below are from the corrected analysis.

On that layout the worst drop in both modes was at the end of a Metal1 rail
in an SRAM channel, fed by one TopMetal1 strap up to 57 um away. The maps in
``doc/images`` are now those of the new floorplan (third run, below).

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 49805ab, with an empty build folder,
rebuilt every stage and gave the same verdict, with the figures within the
recorded ones:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  lvs          24 of 24 items passed, 825 s
   PASS  drc          3 of 3 items passed, 1032 s
   PASS  record       22 of 22 items passed
   SIGNOFF PASS zsr_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there only because the clone has no locked
limits beside it.

Third run, new floorplan
------------------------

Commit 2f6c05f, the layout of the one-tier floorplan (run record "Starting
utilization"). The shift guard bench and the corrected own IR analysis were
merged while the run went on, so its bench and mutant checks read the
testbench of b1794dc and its own IR figures the old analysis. Every design
check passed. The rebuilt check failed because the committed hand-off views
were still those of febe48c, and the record check because ``runs/signoff.csv``
held the figures of febe48c:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 99 s
   PASS  ir           2 of 2 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 432 s
   PASS  lvs          23 of 23 items passed, 752 s
   PASS  drc          3 of 3 items passed, 1335 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 308 s
   FAIL  rebuilt      3 of 17 items passed, 0 s
   FAIL  record       17 of 22 items passed, 0 s
         fail setup_slack_ns: 0.40793, recorded as 0.17226 (within 0.146)
         fail die_area_um2: 6.0554e+06, recorded as 6.3758e+06 (within 1.28e+05)
   figures: die_area_um2=6.0554e+06 core_area_um2=2.7032e+06 cell_area_um2=3.3745e+05
            power_mw=23.165 setup_slack_ns=0.40793 hold_slack_ns=0.10812
   SIGNOFF FAIL zsr_chip (not signed off): 30 passed; failed: rebuilt, record

The views were then rebuilt from the final layout and committed (89e39e7), and
a run with ``--record`` over the checks that give the recorded figures wrote
``runs/signoff.csv`` (4fba3c3). The own checks on the same layout, IR with the
corrected analysis (``make power-check`` at b1794dc):

.. code-block:: text

   PASS func VDD: 0.123 % (1.326 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.116 % (1.257 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.099 % (1.064 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.094 % (1.016 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 0.9308 mW, full load 7.1009 mW, ratio 13.11 % (limit 15 %)
   PASS hold buffers in final.odb: 463 cells, 4699.3 um2 of 337414.9 um2 standard-cell area, 1.39 % (limit 8 %)
   PASS group on u_core/u_test_control/_07_           753 flops   +0.3% behind 6 gates
   PASS slow: Liberty read-back against the flat timing

The sign-off command's drop on the same layout is 0.116% on VDD at 1.0 times
the workload's power. The own figure at 1.25 times reads less because the own
load puts less power on the clock buffers (run record "Power grid").

.. figure:: ../doc/images/ir_func_VDD.png

   VDD drop in func mode at 1.25 times the workload's power (``make ir-pictures``).

.. figure:: ../doc/images/ir_func_VSS.png

   VSS drop in func mode at 1.25 times the workload's power.

.. figure:: ../doc/images/ir_shift_VDD.png

   VDD drop in shift mode with random fill at 1.25 times its power.

.. figure:: ../doc/images/ir_shift_VSS.png

   VSS drop in shift mode with random fill at 1.25 times its power.

Rebuild of release 1.0
----------------------

``make signoff`` on a fresh clone of commit e6eba70, inside the project's
folder so that the lock check runs, gave SIGNOFF PASS with every figure
within the recorded ones, and the release run on that build passed too (run
record "Release 1.0"):

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  faults       8 of 8 items passed, 135 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels
