Placed timing
=============

Three changes took placed func setup at the slow corner within the 5% of the
period that the trial netlist was held to.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 81f639b
     - first placement, plain flops
     - -0.85
     - -16.99
   * - 31ae95f
     - RTL: scanner page select and threshold from per-page copies, split
       re-read chosen one cycle later, registered compactor room, one-hot
       coder entry select
     - -0.29
     - -1.34
   * - dafcd52
     - scan flops swapped in before the grid
     - -0.52
     - -6.81
   * - 9ad453e
     - setup sizing at placement
     - -0.25
     - -1.79

The RTL changes kept every port and every cycle count. The unit benches gave
byte-identical logs, and the old and new scanner and compactor were run side
by side for about 740,000 cycles without a difference at any port.

With scan flops in, the worst path had a weak cell on a long wire:

.. code-block:: text

   u_core/u_scanner/_2571_/Y (sg13g2_a22oi_1)   cap 0.06 pF   0.66 ns
   u_core/u_scanner/_2572_/Y (sg13g2_inv_1)     cap 0.13 pF   0.97 ns
   ...                                           -0.52 slack (VIOLATED)

``repair_design`` fixes slew and capacitance but not delay, so placement now
also sizes for setup (margin 0.05 ns) before the detailed placement:

.. code-block:: text

   [INFO RSZ-0059] Removed 625 buffers.
   [INFO RSZ-0040] Inserted 269 buffers.
   [INFO RSZ-0051] Resized 1562 instances: 731 up, 831 down
   func     wns max -0.25   tns max -1.79
   capture  wns max  0.00   tns max  0.00

The remaining -0.25 ns is in the scanner's stage 2 and the compactor's room
path. Hold was not repaired, since it depends on the tree.
