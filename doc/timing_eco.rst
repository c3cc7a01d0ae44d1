Release 1.3: the kit's cell Liberty and the timing ECO
======================================================

Releases 1.0 to 1.2 were signed off with the standard cells timed on the
layout flow platform's copy of the cell Liberty (revision 0.1.3, one
capacitance per pin). The kit ships a newer revision (0.1.4) with pin
capacitance ranges. Release 1.3 is the chip of release 1.2, signed off again
with the kit's revision at every corner, with the timing views brought into
line with what is physical and one timing fix made by an ECO on release 1.2's
routed database. The function, the RTL and its patches, the pins and the
outline are those of release 1.2.

Three timings
-------------

A customer receives three timings of the same layout, and each must be met
on its own terms: the sign-off timing, the flow's final reports, and the flat
timing of the hand-off (the final database on the hand-off SPEF, which the
Liberty views are read back against). On release 1.2 they disagreed on the
sign of a slack. The run record "Three timings on the same paths" splits the
difference on each path into steps, and the run record "Pad nets' load"
settles the largest step. Release 1.3 treats each step as follows.

.. list-table::
   :header-rows: 1

   * - Term
     - Physical
     - Release 1.3
   * - Cell Liberty, revision 0.1.3 against 0.1.4
     - yes, the newer characterization
     - the kit's revision in all three timings
   * - Pad nets: the extraction's 1.62 pF, six bond pad plates each taken
       to the substrate
     - no, 1.50 pF of it is an artifact
     - left out of the flow's reports and of the hand-off SPEF
   * - Pad nets: the bond pad's own 0.12 pF (0.085 to 0.155 pF)
     - yes, and in no Liberty
     - in all three timings, sign-off included
   * - Cut resistance, 2 ohm in the database against 20 ohm in the
       technology LEF
     - yes
     - the LEF's values in the flow's reports and the hand-off SPEF
   * - RC corner, nominal in the flow's reports
     - yes
     - capacitance x1.12 at slow and x0.88 at fast everywhere, as sign-off
       scales it
   * - Extractor and timer
     - no, two tools on one input
     - left as it is; up to 71 ps of setup, within the margins below

Constraints, derates, uncertainty, clock propagation and the reconvergence
credit are the same in all three timings, so they need no change.

Sign-off's extraction leaves pad nets out, so its timer sees only the pad
cells' pins. Release 1.3's modes therefore read ``sdc/pad_load.sdc`` besides
their own constraints. It puts the bond pad on every port, 0.155 pF for setup
and 0.085 pF for hold, the ends of the hand estimate's range, on top of the
board's 10 pF at the outputs. This tightens every port path, and no
constraint is loosened. The flow's reports of release 1.3 drop the pad nets
from the extraction and read the same file. The hand-off SPEF carries the
bond pad as 0.12 pF on each pad net, scaled by the corner, so that the Liberty
views hold it inside the chip where a host expects it.

Timing ECO
----------

With the views corrected, release 1.2's layout meets every mode and corner in
all three timings. One path still spends most of its bound on padding. The
``host_ready`` input reaches its synchronizer through six hold cells that add
3.2 ns at slow to a 5 ns bound. The clock tree stage padded them for the
tester's hold in capture and shift in a session with both corners loaded,
where the test clock takes the slow corner's latency at the fast one too. One
corner at a time, as sign-off times it, the padding is 0.98 ns more than hold
needs at fast.

The ECO (``make r13-layout``) removes hold cells from that path until the hold
slack at fast and the bound's slack at slow meet. It works in three steps.

1. ``view``: release 1.2's final database is timed in release 1.3's view in
   each mode at slow and fast, one corner a session, and each hold cell's
   delay on the path is listed.
2. ``edits``: the edit list is chosen from these figures before the database
   is touched. The cell with the largest delay at slow goes first, and a cell
   goes only while the hold slack left at fast stays above the bound slack
   that would follow.
3. ``apply``: the listed cells are taken out, their loads move to their input
   nets, and only those nets are routed again, with every other signal net
   held in place. Fill and filler cells go back around the freed sites.

There is no repair round after the route, so the edit list is the whole
change. On release 1.2's layout the list is one cell, ``hold10674``
(``sg13g2_dlygate4sd2_1``, 0.32 ns at slow, 0.11 ns at fast), and the
predicted slacks are +0.77 ns on the bound and +0.87 ns on hold.

The output ports in capture and shift, which the flow's reports of release
1.2 read 0.159 ns short, meet once the pad nets carry their physical load, and
need no edit. Neither do the register paths.

Frozen kinds and goals
----------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Kept
     - Reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes
     - the package and the hosts see no change
   * - ``logic``
     - yes
     - a hold cell is a buffer, and registers keep their names
   * - ``clock_tree``
     - yes
     - the edit touches no clock net
   * - ``placement``
     - yes, except the removed cell
     - no other cell moves
   * - ``netlist``
     - no
     - it loses the cell and its output net
   * - ``base_layers``
     - no
     - fill and fillers are placed again around the freed site

The goals were set from the edit list before the first sign-off run of the
ECO: no cell added, resized or moved, one cell removed, and two nets changed
(the input net that takes the removed cell's loads, and its output net, which
goes).

Hand-off and checks
-------------------

The views are rebuilt from release 1.3's final layout with the kit's cell
Liberty, the LEF's cut resistances and the bond pad's load, and are kept in
``handoff/release-1.3``. The views of release 1.1 stay where they are for its
own configuration. The scan description marks the threshold register bit that
has stored its value inverted since release 1.2. The read-back judges the
``-ignore_clock_latency`` bounds on the flat timing.

Release 1.3 passes the own checks of the earlier releases on its final
layout: IR drop on both rails in func and shift at 1.25 times, power between
frames, scan groups and the shift of all 16 chains, hold buffer area, TM2.bR
and the floorplan check, the 16 threshold compares, and equivalence with the
patched RTL. ``make signoff`` from a clean checkout builds and judges
releases 1.1, 1.2 and 1.3 in turn.
