GDS and decks
=============

The GDS is the final DEF streamed with the kit's cell, pad and SRAM layouts,
the kit's seal ring, and fill drawn in the top cell (commit 4645b08). The
first deck run on it:

.. code-block:: text

   PASS  lvs   24 of 24 items passed, 740 s (128,485 instances, 19,298 nets, 55 ports)
   FAIL  drc   3 of 4 items passed, 1306 s
         fail rule/Pad.dR: 71 of 'Min. recommended Pad to EdgeSeal space' ...
         note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell

.. list-table:: Density after fill (sign-off figures)
   :header-rows: 1

   * - Layer
     - Global %
     - Limit %
   * - Activ
     - 40.18
     - 35 to 55
   * - Metal1
     - 44.55
     - 35 to 60
   * - Metal2
     - 49.72
     - 35 to 60
   * - Metal3
     - 48.73
     - 35 to 60
   * - Metal4
     - 50.06
     - 35 to 60
   * - Metal5
     - 48.81
     - 35 to 60
   * - TopMetal1
     - 35.65
     - 25 to 70
   * - TopMetal2
     - 35.55
     - 25 to 70

Each bond pad opening was 15.7 um from the seal ring's inner edge, against
the 25 um that Pad.dR asks. The seal ring offset went from 50 to 60 um and the
pad-to-core clearance from 60 to 50 um, so the pads move 10 um inward with the
die and core unchanged (29d7f86).

The own TM2.bR check found no TopMetal2 lines wider than 5 um closer than
5 um over 50 um (253 shapes, 246 wide), and flags each of three planted
faults.
