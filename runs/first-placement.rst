First placement
===============

The first full floorplan, grid and placement of the whole chip (commit
81f639b, no scan flops, no timing repair, ideal clocks).

.. code-block:: text

   die 2525.04 um square, core 1799.28 um square, utilization 41.5% at the floorplan
   wns max -0.85   tns max -16.99   wns min -0.69   tns min -338.03
   [INFO GRT-...] overflow 0, 1.39 m of wire

The core could not be sized for 50% utilization. At 50% it would be 1,639 um,
but the two macro blocks are 784.48 um tall, stand one above the other with a
150 um gap between their channel mouths, and keep 40 um strips to the core
edge, which needs 1,799 um. The floorplan takes the larger figure, and the
utilization target stays open (see the README).

The worst setup paths ran from ``u_scanner/scan_page`` through the page
select of the read data, the threshold compare, the hit count and the split
decision into ``u_scanner/next_address``:

.. code-block:: text

   u_core/u_scanner/scan_page$_DFFE_PN0P_/Q (sg13g2_dfrbpq_2)      0.30
   ...  page select, compare, hit count, split            7.69 data arrival
   library setup time -0.21, clock uncertainty -0.25     -0.85 slack (VIOLATED)

Hold misses are the SRAM inputs with ideal clocks and no early SRAM clock;
they wait for the tree. Global route had no overflow at the channel mouths,
which confirms the face-to-face pairs with 90 um channels.
