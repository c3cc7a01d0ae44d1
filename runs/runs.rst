Runs
====

One row per run that decided something. Timing is setup and hold at the slow
corner in func mode, with ideal clocks before the tree. Cell area is the
standard cells of the layout, without pads, macros and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `First synthesis <first-synthesis.rst>`_
     - c58960f
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 224,739
   * - `First placement <first-placement.rst>`_
     - 81f639b
     - global route
     - -0.85
     - -16.99
     - -0.69
     - 0
     - not run
     - 224,739 before repair
   * - `Placed timing <placed-timing.rst>`_, RTL paths
     - 31ae95f
     - placement
     - -0.29
     - -1.34
     - -0.69
     - 
     - not run
     - 
   * - Placed timing, scan flops in
     - dafcd52
     - global route
     - -0.52
     - -6.81
     - -0.67
     - 0
     - not run
     - 
   * - Placed timing, setup sizing at placement
     - 9ad453e
     - global route
     - -0.25
     - -1.79
     - -0.67
     - 0
     - not run
     - 310,328
   * - `Reset structure <reset-structure.rst>`_
     - 76c41b3
     - placement, crossings
     - 
     - 
     - 
     - 
     - not run
     - 
