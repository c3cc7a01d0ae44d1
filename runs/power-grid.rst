Power grid
==========

The IR analysis of the first routed layout showed two grid defects (commit
29d7f86 fixes both).

pdngen had tied the core ring to the pad ring only on the west and east
sides. The north and south supply pads reached the core only through the
pads' own supply bus, which no analysis of the layout sees. Each of the twelve
core supply pads now has its own TopMetal strap to the side of the ring that
faces it, 13 to 65 um wide against about 13 mA of core current.

The Metal5 straps over the SRAMs started 219 um up each macro with a 22.48 um
pitch, so only 252 of the 2,400 supply bars got vias:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between Metal4 and Metal5 at (402.7200, 1721.2300) ... on VSS

Four strap groups that follow the bar pitch of the macro's two halves now put
a via on every VDD!, VDDARRAY! and VSS! bar, and the stage stops if one is
missed.

.. list-table:: Static drop, slow corner, own analysis at 1.25 times each mode's power
   :header-rows: 1

   * - Grid
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - before
     - 0.40%
     - 0.25%
     - 0.38%
     - 0.28%
   * - after
     - 1.15%
     - 0.14%
     - 0.86%
     - 0.46%

VDD read worse after the change although the standard-cell grid is the same:
the worst point is the end of a Metal1 rail in a macro channel, fed by one
TopMetal1 strap up to 57 um away, and a ``buf_16`` clock buffer landed there
in the new placement. All figures are within the 2% limit. A strap pair in
each channel would remove the spot and is not done.
