150 MHz speed grade
===================

The grade is release 1.2's function laid out from its patched sources with a
6.666 ns core clock, in ``build/g150`` (``make g150-layout``), by the flow's
own stages with the sign-off view of the flow settings' speed grade section
(specification "The 150 MHz speed grade"). This record covers the view, the
trial, the nine layout runs, the sign-off and the three timings. Figures come
from the working build at commit 731166a (layout run 11) unless a row names
another run. The clean-checkout run of all four configurations is in run
record "Release 1.4".

The flow's view
---------------

Release 1.1's routed layout (``build/layout/6_route.odb``) timed as the
releases' repair stages time it (joined flow constraints, both corners in one
session, the flow's own additions) reads setup -3.272 ns and TNS -189.6 ns.
The worst end is ``out_valid`` with ``test_clk`` at both ends:

.. code-block:: text

   Startpoint: u_core/u_run_length_coder/out_valid$_DFFE_PN0P_ (clocked by test_clk)
   Endpoint: out_valid (output port clocked by test_clk)
      0.616   4.706 ^ u_core/u_valid_out_mux/output_delay10933/X (sg13g2_dlygate4sd3_1)
      ...
      0.208   7.127 ^ u_core/u_valid_out_mux/u_cell/X (sg13g2_mux2_2)
      4.763  12.021 ^ pad_out_valid/pad (sg13g2_IOPadOut16mA)
     -1.000   8.750   output external delay
             -3.272   slack (VIOLATED)

The path runs through the functional input of the scan-out mux and the delay
cells that keep hold at the host. No mode times it. In func it is timed
against ``out_clk`` (+4.511 ns), and in capture and shift ``test_mode``
selects the scan data at that mux. The joined constraints leave ``test_mode``
free, so the timer joins the functional path to the tester's output budget.
Of the other 614 ends, 16 are the data outputs on the same
kind of path. 597 are reset pins that ``rst_n`` reaches through the reset
synchronizers' bypass muxes, each held to func's 5 ns bound from ``rst_n``.
In func ``test_mode`` is low, the mux passes the synchronized reset, and the
bound ends at the mux's input; in capture and shift no bound applies. So no
mode times these either. The last end is ``host_ready``'s synchronizer, which
func does time, here with the extracted 1.62 pF pad net. The hold miss of -1.948 ns at the
``host_ready`` synchronizer has its cause in the flow's additions: for the
``rst_n`` and ``host_ready`` bounds the stages set ``set_input_delay -max 0.0
-clock test_clk``, which replaces the tester's delays on those ports, so hold
reads an input delay of 0 ns where every test mode gives 1.0 ns. That is the
1 ns of padding beyond one corner's need that release 1.3's ECO found.

The cell Liberty in every stage was already the kit's (flow settings, kit).
The other terms of run record "Three timings on the same paths" go into the
grade's view (``flow/view.tcl``): each mode with its own constraints and
``sdc/pad_load.sdc`` as a scene at each loaded corner, the technology LEF's
cut resistances, the corner's capacitance scaling in estimates and in
extraction, and the pad nets out of the extraction.

The merged view was first read on release 1.3's final layout, against that
release's own one-mode, one-corner reports. Each scene gives the same worst
slack to the picosecond:

.. list-table:: Release 1.3's final layout, worst slack (ns)
   :header-rows: 1

   * - Scene
     - Merged view, setup / hold
     - One mode and corner a session, setup / hold
   * - func, slow
     - +0.320 / +0.323
     - +0.320 / +0.323
   * - func, fast
     - +3.209 / +0.108
     - +3.209 / +0.108
   * - capture and shift, slow
     - +0.302 / +0.323
     - +0.302 / +0.323
   * - capture and shift, fast
     - +3.990 / +0.092
     - +3.990 / +0.092

The same holds for ``out_clk``, the divided clock, whose output hold at fast
(+0.476 ns) is that of the func session at fast alone. So scenes do not mix
the corners' latencies.

``make g150-view-steps`` times the grade's routed layout before its ECO round
(``build/g150/layout/6_route.odb`` of layout runs 9 to 11, which differ only
after the route) in five sessions, each
adding one change. Step 4 is the grade's view and gives the route stage's own
figures.

.. list-table:: Grade's routed layout by view, worst setup / hold (ns), with missing ends
   :header-rows: 1

   * - Step
     - View
     - Slow
     - Fast
   * - 0
     - releases' repair view: joined constraints, database cuts, nominal
       RC, extracted pad nets
     - -4.306 (608 ends) / -0.597 (11 ends)
     - +0.857 / -0.103 (8 ends)
   * - 1
     - each mode with its own constraints, scenes
     - func -0.086 (3), capture and shift -0.335 (17) / +0.172
     - +2.816 / +0.046
   * - 2
     - and the LEF's cut resistances
     - func -0.193 (3), capture and shift -0.443 (18) / +0.177
     - +2.701 / +0.046
   * - 3
     - and the corner's RC scaling
     - func -0.299 (7), capture and shift -0.646 (19) / +0.178
     - +2.756 / +0.046
   * - 4
     - and the pad nets out, the bond pads' load from the constraints
       (sign-off view)
     - func +0.374, capture and shift +0.098 / +0.178
     - +3.043 / +0.046

Step 1 leaves 20 of the 608 ends: ``host_ready`` and ``rst_n`` into their
first cells at slow in func, and ``out_clk`` and the data outputs in capture
and shift, all through the pad nets. The other 588 were paths that no mode
times. Steps 2 and 3 are physical and cost the grade's
slowest paths 0.1 ns each. Step 4 takes out the extraction's 1.62 pF pad nets,
which only steps 0 to 3 carry. A layout repaired in step 0's view would have
been given buffers for 608 ends that meet timing, and hold cells for 11 that
meet hold.

Hold is repaired in the same session with every scene loaded, so the
``host_ready`` bound at slow (a setup check of the func scene) is in view
while the capture and shift scenes ask for hold at fast with the tester's
1.0 ns. The grade's ``host_ready`` path has no hold cell. Its bound reads
+0.545 ns at slow in sign-off and +0.519 ns in the flat read-back.

The repair margins are derived in the flow settings' speed grade section from
the terms that stay outside the view: 0.075 ns for setup (the extractor's
53 ps and the timer's 18 ps on ``group_end``) and 0.025 ns for hold (the
timer's 18 ps either way and the extractor's 3 ps). The ECO round of the
grade also runs when a scene is below a margin.

Releases 1.1 to 1.3 keep their own view, selected by the grade, and rebuild
byte for byte: a build of all three from this commit in an empty folder gave
final DEFs with the checksums of release 1.3's clean run
(``make release-defs-check``, which fails on release 1.2's DEF under release
1.1's sum).

Trial
-----

Synthesis of the patched sources at 6.666 ns gives 12,218 standard cells
(3,035 flops, 228,961 um2), against 12,153 (228,823 um2) at 7.299 ns.
Placement, timed in the view at slow with scan flops, clock gates, 5% OCV,
the 0.25 ns uncertainty, ideal clocks and the SRAM clock pins advanced by
their planned 0.9 ns, meets every mode with no negative slack: the worst register end of
``core_clk`` is ``u_core/u_scanner/output_turn`` at +0.89 ns (13% of the
period), of ``test_clk`` +1.20 ns in capture and +1.86 ns in shift
(``3_place_timing_MODE.rpt``). The floorplan keeps
the die, the pad ring and the macros (49.8% at the floorplan, 54% final).

Release 1.3's worst func path, ``select_page`` to ``group_end`` (+0.397 ns at
7.299 ns, about -0.24 ns at 6.666 ns as it stood), reads +1.162 ns in the
grade's view and +1.197 ns in sign-off. Its skew is unchanged (launch 0.33 ns
after capture), but the data path is 1.47 ns shorter and the insertion delay
0.42 ns lower:

.. list-table:: ``select_page`` to ``group_end``, func, slow, grade's view (ns)
   :header-rows: 1

   * - Layout
     - Launch clock at the flop
     - Data path
     - Cells on the path
     - Slack
   * - Release 1.3, 7.299 ns
     - 2.621
     - 6.224
     - 27
     - +0.320
   * - Grade, 6.666 ns
     - 2.203
     - 4.758
     - 22
     - +1.162

Release 1.3 carries the threshold rule as release 1.2's ECO left it: an OR
gate after each low-nibble compare (``threshold_eco_10``, 0.44 ns on this
path), on logic that was synthesized for the old rule. The grade synthesizes
the patched compare itself, and the repair, timing the path in the func scene
at slow, rebuilt its tail (the ``remap`` cells). No RTL change was needed.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - first layout in the view
     - global route: one Metal2 edge over (capacity 5, usage 6) under the
       east pin corner of output page 0's middle macro
   * - 2
     - 50 rounds of congestion repair, taken back
     - the same edge
   * - 3
     - Metal2 adjustment 0.4
     - the same edge, still five tracks
   * - 4
     - Metal2 adjustment 0.35
     - Metal2 clear, the same edge over on Metal4
   * - 5
     - Metal4 adjustment 0.1
     - global route clear; the report stage stopped on a scene name, fixed
   * - 6
     - the SRAM advance before the tree, the checks on grade and period
     - one Metal4 edge over at the mouth of the fourth channel (capacity 15,
       usage 16)
   * - 7
     - the mouth's soft blockage two gcell rows into the channel
     - routed clean; sign-off setup +0.429 ns, hold +0.002 ns
   * - 8
     - the ECO round also below the margins
     - hold +0.063 ns; 1,427 hold cells, 4.09% of the cell area
   * - 9
     - the SRAM advance taken off once the tree stands
     - SRAM clock 0.961 ns ahead of the registers at slow (0.615 ns in run
       8); 397 hold cells, 1.74%; sign-off setup +0.116 ns, hold +0.046 ns
   * - 10
     - hold trim of ``host_ready`` after the route
     - two of its five hold cells out; its bound +0.383 to +1.642 ns at
       slow, its hold at slow +0.101 ns
   * - 11
     - the trim also over the buffer tree of ``rst_n``
     - five more cells out; ``rst_n`` bound +0.39 to +1.083 ns; sign-off
       setup +0.116 ns, hold +0.046 ns, 289 hold buffers (1.24%)

The macros' pins face the channels, and the upper words of each output
macro's read data leave the channel through its mouth to the coder, which at
this clock are critical and take the shortest way past the macro's corner.
The vertical tracks there are what the macro leaves on Metal2 and Metal4, so
runs 3 to 5 gave those layers more of their room (Metal2 and Metal4 are about
10% used), and run 7 kept the cells that placement had put just inside the
mouths out of its first two gcell rows. In run 8 the tree stage still carried
the planned SRAM advance as a pin latency after the tree stood, so it added
no delay ahead of the register trees and the real advance was 0.615 ns; the
missing advance came back as hold cells at the SRAMs' inputs.

Run 9 met everything, but ``host_ready`` had five delay cells (2.7 ns at slow)
and read +1.04 ns of hold at fast and +1.18 ns at slow in capture, against
+0.383 ns on its 5 ns bound. The tree stage had padded it to +0.37 ns on
estimated wires, and the global route stage added a fifth cell; the routed
layout needs less. The trim stage (``flow/hold_trim.tcl``, runs 10 and 11)
takes out, longest first, each repair hold cell in the buffer tree of
``host_ready`` or ``rst_n`` whose delay every capture and shift scene can give
up and keep the hold margin on every path through it. It counts a removed
cell's delay against every other cell above or below it in the tree as well.

.. code-block:: text

   input        cell                                         delay hold_left result
   host_ready   u_core/u_host_ready_sync/hold13896           0.602     0.574 removed
   host_ready   u_core/u_host_ready_sync/hold13899           0.548     0.025 removed
   host_ready   u_core/u_host_ready_sync/hold15371           0.543    -0.518 kept
   rst_n        hold15344                                    0.581     0.366 removed
   rst_n        hold15413                                    0.563     0.388 removed
   rst_n        u_core/u_chip_reset_sync/hold15363           0.557     0.371 removed
   rst_n        u_core/u_chip_reset_sync/hold15364           0.164     0.207 removed
   rst_n        u_core/u_chip_reset_sync/hold15505           0.131     0.077 removed

``host_ready`` keeps three cells and reads +0.101 ns of hold at slow in
capture and shift, within one cell of the margin. Run 11 is the grade's
layout.

Sign-off
--------

The whole sign-off run of layout run 11 (``make g150-signoff``, with the extra
DRC rules, 25 minutes on 6 threads beside other work) passed every check but
``record``, for which no row had been written yet:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   PASS  slack        63 of 63 items passed, 78 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  lvs          23 of 23 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  drc          3 of 3 items passed, 1156 s
   figures: ... power_mw=24.581 period_ns=6.666 setup_slack_ns=0.11607 hold_slack_ns=0.046171 ...
   SIGNOFF FAIL zsr_chip_150 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``signoff run signoff/zsr_chip_150.toml --only ... --record`` then wrote the
grade's rows of ``runs/signoff.csv``. The worst setup end is ``out_clk`` in
capture and shift at slow (+0.116 ns), the divided clock as data to the
tester's 1.0 ns output budget; in func at slow it is the read data of an
output SRAM (+0.576 ns). The worst hold is ``u_core/u_compactor`` into an
output SRAM's ``A_DIN`` at fast (+0.046 ns).

Three timings
-------------

Sign-off, the flow's final reports (``final_timing_MODE_CORNER.rpt``, in the
grade's view) and the flat timing of the hand-off (``make g150-timing-check``,
the final database on the hand-off SPEF of the corner's RC) agree within 31 ps,
and none is negative (``timing signs: 30 figures, 0 failed``). Release 1.3 at
137 MHz beside it (run record "Timing ECO of release 1.3").

.. list-table:: Worst setup slack (ns): sign-off / flow / flat
   :header-rows: 1

   * - Mode, corner
     - 150 MHz grade
     - Release 1.3, 137 MHz
   * - func, slow
     - +0.576 / +0.602 / +0.603
     - +0.397 / +0.320 / +0.320
   * - func, fast
     - +3.404 / +3.400 / +3.387
     - +3.212 / +3.209 / +3.195
   * - capture, slow
     - +0.116 / +0.098 / +0.085
     - +0.294 / +0.302 / +0.289
   * - capture, fast
     - +3.596 / +3.580 / +3.584
     - +4.006 / +3.990 / +3.996
   * - shift, slow
     - +0.116 / +0.098 / +0.085
     - +0.294 / +0.302 / +0.289
   * - shift, fast
     - +3.952 / +3.932 / +3.938
     - +4.006 / +3.990 / +3.996

.. list-table:: Worst hold slack (ns): sign-off / flow / flat
   :header-rows: 1

   * - Mode, corner
     - 150 MHz grade
     - Release 1.3, 137 MHz
   * - func, slow
     - +0.180 / +0.178 / +0.178
     - +0.322 / +0.323 / +0.323
   * - func, fast
     - +0.046 / +0.046 / +0.046
     - +0.107 / +0.108 / +0.108
   * - capture and shift, slow
     - +0.101 / +0.097 / +0.108
     - +0.322 / +0.323 / +0.323
   * - capture and shift, fast
     - +0.046 / +0.046 / +0.046
     - +0.088 / +0.092 / +0.092

The bounds at slow: ``host_ready`` +1.642 ns in sign-off and +1.621 ns flat,
``rst_n`` +1.083 and +1.053 ns, ``link_hold`` +1.740 ns flat. The capture and
shift outputs are the grade's tightest paths: ``out_clk`` leaves the divider
behind the four buffers that put the register trees 0.96 ns after the SRAM
clock, and those lie on the tester's ``test_clk`` path too.

Own checks
----------

``make g150-final-checks`` on layout run 11, with release 1.2's bench at
6.666 ns for the activity:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Static IR at 1.25 times, func
     - VDD 0.183% (1.97 mV), VSS 0.210% (2.26 mV)
   * - Static IR at 1.25 times, shift with random fill
     - VDD 0.135% (1.45 mV), VSS 0.132% (1.42 mV)
   * - Standard-cell power between frames
     - 1.257 mW against 8.813 mW, 14.27% (limit 15%)
   * - Hold buffers
     - 289 cells, 4,111 of 331,774 um2, 1.24% (limit 8%)
   * - Scan groups
     - 752, 751, 752, 748 of 3,003 flops (+0.2%, 0.0%, +0.2%, -0.4%)
   * - Scan shift
     - 16 chains of 187 and 188 flops, 944 test_clk edges, 0 wrong
   * - No unknown control output after reset
     - ``link_hold``, ``out_valid``, ``out_clk`` known in 1,382 samples
   * - TM2.bR, floorplan
     - passed
   * - The 16 compares (``--partial``)
     - 16 of 16 'at or above' on all 16,777,216 inputs
   * - Equivalence with the patched RTL
     - EQUIVALENT
   * - Hand-off SPEF pad nets
     - 51 nets at 0.1344, 0.1200 and 0.1056 pF
   * - Scan DEF read back
     - 16 chains and 3,019 cells

Two own checks needed a change for the grade's fresh netlist. The compare
check found the whole new-rule compare in every cone, but in counters 7 and 9
the synthesis and the repair also read parts of the compare outside the cone,
which its strict form for the ECO's netlist fails (``14 of 16``). With
``--partial`` a cone must give the whole compare under the new rule and none
under the old; it fails on release 1.1's compares (``0 of 16``, ``make
g150-cones-test``). The clone folding ahead of equivalence took a clone only
where the sources of its GATE matched through buffers, and the grade's repair
drives the unit gate and its clones from one inverter, so it now also takes a
clone on the same GATE net.

What was not run
----------------

- The grade's layout was not tried with a different floorplan: the die, ring
  and macros of the 137 MHz part met every target, so the only floorplan
  change is the soft blockage at the channel mouths.
- The placement margin is the repair margin, which was derived from routed
  figures; the estimate's own error at placement is not measured.
- The trim stage counts a removed cell's delay against every cell above or
  below it, which is conservative where paths part, and it trims only the
  trees of ``host_ready`` and ``rst_n``. The link lanes' hold cells in test
  modes are not on a bounded path and were left.
- The view steps ran on one layout, the grade's routed database.
