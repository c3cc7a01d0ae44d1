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

The second attempt still falls short of 50% and already costs routing and
timing, because the logic between the mouths gets 90 um less height. Reaching
50% would need another block arrangement, which the review of the plan
rejected for track reasons (stacked pairs starve the channels). The item stays
open with the best figure, 41.5% at the floorplan and 44.8% on the final
layout.
