Starting utilization
====================

The specification starts the core at 50% utilization. With the synthesized
netlist (0.22 mm2 of cells before scan) and the twelve macros (1.118 mm2) that
is a core of 1,639 um. The plan's two macro blocks are 784.48 um tall and
stand one above the other, with the channel mouths of each facing the logic
between them, so the core must be at least 2 x 784.48 = 1,569 um plus the two
edge strips and the gap between the mouths. At 50% that leaves 70 um for all
three.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edge strips
     - Gap between mouths
     - Core
     - Utilization at the floorplan
     - Result
   * - 1 (commit 81f639b on)
     - 40 um
     - 150 um
     - 1,799 um
     - 41.5%
     - route clean, placed func WNS -0.25 ns; kept
   * - 2 (trial on commit 4de0006, not kept)
     - 20 um
     - 60 um
     - 1,671 um
     - 48.3%
     - global route overflow on one edge at a channel mouth, placed func
       WNS -0.94 ns (TNS -21.05 ns)
   * - 3 (commit 19b46b4 on)
     - none
     - one tier of mouths
     - 1,644.3 um
     - 49.8%
     - route clean, placed func worst slack +0.218 ns; kept

The second attempt still falls short of 50% and already costs routing and
timing, because the logic between the mouths gets 90 um less height. Both
attempts kept the two stacked blocks, which cannot fit a 50% core by
construction.

Third attempt: one tier of pairs
--------------------------------

The third attempt changes the arrangement (design plan, Floorplan). Five
upright face-to-face pairs fill the north edge of the core, 5 x 327.6 =
1,638 um, with all five channel mouths opening south onto one logic band. The
input pages take the three western pairs. The output pages take the two
eastern pairs, and their third column lies along the south edge with the pins
facing north, pushed east so that a 64 um lane is left for the south link
pads. The core is the 50% figure rounded to the row grid, 1,644.3 um (49.8% at
the floorplan, 52.9% placed, 53.8% on the final layout), and the die is set by
the pad ring at 2,460.8 um (6.06 mm2, against the 6.15 mm2 goal). The south
side's link pads now sit together at its west end.

The first placement met func timing (worst slack +0.218 ns at the slow corner
with scan flops, clock gates, OCV and uncertainty, against +0.049 ns for the
placement of attempt 1) but the route trial after placement overflowed at the
mouth of the first output pair. The tightest gcells were those of the
TopMetal1 strap pair in the middle of the channel, where the full-width via
stacks from every rail block ten vertical tracks on each layer from Metal2 to
Metal5. The coder's read logic, which follows the read registers into that
channel, fills the rest.

.. list-table:: Route trial after placement, one change at a time
   :header-rows: 1

   * - Change
     - Edges over
     - Where
   * - first placement (density 0.60)
     - 5
     - output pair 3, 85 to 115 um inside the channel
   * - density 0.45
     - 7
     - mouth of output pair 3, and two spots in the compactor
   * - soft keep-out 120 um up into each channel
     - 7
     - mouth of output pair 3
   * - rows taken out of the lowest 120 um of each channel
     - 12
     - first rows above and below that zone
   * - rail via stacks four cuts wide
     - 1 to 2
     - the gcell at the edge of the right macro of pair 3
   * - coder held to the logic band by a region
     - hundreds
     - the placer lost the target density; not kept
   * - trial with the backend's layer room (Metal2 0.45, Metal3 0.4)
     - 0
     -

The narrow via stacks and the 0.45 density are kept. The trial after placement
had used more conservative layer room (Metal2 0.6, Metal3 0.5) than the
backend's global route (Metal2 0.45, Metal3 0.4), and the two overflowing edges
sat at one macro corner. The backend's global route on the same placement had
no overflow and the detailed route finished with no violation, so the trial
now uses the backend's figures and judges the placement by the capacity that
the route will have.

After the route, the tester's output budget on ``out_clk`` and ``out_data[14]``
failed in capture and shift mode (-0.184 ns in the sign-off command's timing):
weak inverters drove the long wire from the clock divider's flop to the east
pads. The flow's repair uses the joined flow constraints, which never show
that budget, so a setup round with each test mode's own constraints now
follows the ECO round. The sign-off command's timing on the final layout then
gave setup +0.408 ns and hold +0.108 ns in all modes (febe48c: +0.172 ns and
+0.110 ns). Hold ends at the repair's 0.1 ns margin in both layouts, so the
2 ps difference is within what the hold repair resolves.

The utilization item and the die goal are closed with this arrangement.
