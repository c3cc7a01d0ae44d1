First synthesis and the scanner width
=====================================

The whole chip was synthesized at the slow corner with ``SCAN_WIDTH`` 16 and
again at 8, with the same script and constraints (commit c58960f).

.. list-table::
   :header-rows: 1

   * - ``SCAN_WIDTH``
     - Standard cells
     - Flops
     - Chip area with pads and macros (um2)
   * - 16
     - 12,207
     - 2,967
     - 2,367,085
   * - 8
     - 10,272
     - 2,707
     - 2,340,169

Both are far below the 30,000 placed cells that the plan first estimated.
Width 16 is nearer, so the package keeps 16. Nothing was added to reach the
estimate. The unit split at width 16, from the synthesis report:

.. code-block:: text

   compactor           3,977 cells    860 flops   69,906 um2
   scanner             1,916          277         28,556
   page_writer         1,356          356         25,762
   run_length_coder    1,159          124         16,094
   link_fifo             966          224         17,486
   link_receiver         683          184         13,392

The SRAM wrapper's read-data register first had a load enable, which cost
about 190 cells a macro. ``A_DOUT`` holds the last read word until the next
read, so the register now follows it on every edge of the reader's clock,
which saved 768 multiplexers.
