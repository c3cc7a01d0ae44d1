Release 1.8: the pad ring
=========================

Release 1.8 mends the pad ring of every part and lays each part out again by
its own flow, from the same sources: release 1.1's base, the ECOs of releases
1.2 and 1.3 on it, the 150 MHz grade of release 1.4, release 1.5's base with
spare cells and its metal ECO, and release 1.7's base of revision 2. No
function changed.

Abutting supply pads
--------------------

The kit's VDD and IOVDD pads carry TopVia2 0.5 um from their sides and
contacts 0.085 um from their right side, where every other pad keeps its
TopVia2 2.55 um and its contacts at least 0.09 um inside. The east side held
23 pads in a row of 1,840.78 um, so every pad there abutted its neighbours,
and ``pad_vdd_east_0`` met ``pad_iovdd_east`` with their TopVia2 1.0 um apart
against the 1.06 um of TV2.b. The sign-off command's deck run reads nothing
inside a pad, so it passed every GDS.

The kit's main deck on a row of each ordered pair of abutting pads (VDD,
IOVDD, VSS, IOVSS, input, output) showed which pairs break a rule. Its maximal
deck found nothing there.

.. list-table:: Abutting pads, kit's main deck
   :header-rows: 1

   * - Left pad, right pad
     - Markers
   * - VDD, VDD
     - TV2.b 46, Cnt.b 83
   * - VDD, IOVDD
     - TV2.b 22
   * - IOVDD, VDD
     - TV2.b 22, Cnt.b 83
   * - IOVDD, IOVDD
     - TV2.b 22, Cnt.b 111
   * - IOVDD, VSS, IOVSS or input
     - Cnt.b 41 each
   * - any other pair
     - none

The floorplan now puts a 1 um I/O filler (``sg13g2_Filler200``) between a VDD
or IOVDD pad and each pad beside it, as a spacer in the side's pad list, and
the longest side sets the die with its spacers counted. The east side gains
two spacers (``out_data[15]``, VDD, IOVDD) and needs 1,842 um, so the margin
grows by one row height (3.78 um) on each side and the die from 2,460.78 to
2,468.34 um square (6.09 mm2 against at most 6.15). The core keeps its
1,644.3 um and its place in the middle. The spacers move the north and south
supply pads, so the twelve feed points of the core supply in the sign-off
configuration were read again from the layout (``make power-sources``).

Two own checks hold the ring. The floorplan check's ``supply_pads_apart`` fails
where a VDD or IOVDD pad comes closer than 1 um to another pad: three places on
the old floorplan, none on the new one. ``make ring-decks`` cuts the ring out of
a part's GDS and runs the kit's main and maximal decks on the cut side by
side. The cut holds the pads, fillers, corners and bond pads whole, and of the
top's wires, vias and fill on each layer every shape within 5 um of a ring
cell, touching it or not, since the sign-off command reads no rule between a
pad's inside and the top's shapes beside it. These
shapes are merged (net names dropped, so that named and unnamed shapes merge)
and each merged piece goes in whole, so that a via landing that only touches a
pad comes with the wire it joins. On the old floorplan the check failed on
TV2.b (44 markers); on the new one both decks report recommended rules
alone:

.. code-block:: text

   NOTE main deck Pad.fR_M2 ... Pad.fR_TM2, a recommended rule (Metaln exit length 7 um)
   NOTE maximal deck Pad.d1R, a recommended rule (pad to Activ 11.2 um)
   NOTE maximal deck Pad.kR, a recommended rule (no TopVia2 under a pad)

These come from the kit's pad cells as they meet the layout platform's bond
pad, the same at every pad and on the old ring, and are not changed. The check
test holds the deck check to three rows of VDD, IOVDD and VSS pads: kept apart
by fillers, with a Metal3 landing that reaches into a filler and joins a wire
outside it (passes); the same pads abutting (fails on TV2.b and Cnt.b alone);
and the first row with a Metal3 wire of the top 0.1 um below a pad, touching
no ring cell (fails on M3.b alone, where a cut of the touching shapes alone
passed it).

On release 1.5's base and metal ECO, a cut that took each shape reaching into a
ring cell on its own marked one M3.d place (Metal3 area) at (310.0, 810.5) um,
on a west pad's inner edge: a Metal3 landing that touches the pad, cut off
from the wire it belongs to. With the merged cut the place is gone.

Laying the parts out again
--------------------------

The new core position moves every cell, so each part's flow ran from its
floorplan. Three things needed mending on the way.

The timing ECO of release 1.3 walks from ``pad_host_ready`` through the delay
cells to its synchronizer. On the new layout the hold repair had put a
``buf_4`` among them, the walk stopped there, and the edit step failed on an
unchecked slack. The walk now passes buffers without listing them, and only
delay cells remain candidates for removal. It removes one delay cell, as on
release 1.2's old layout (bound slack 0.519 to 0.848 ns at slow, hold slack
1.008 to 0.894 ns at fast).

On release 1.5's base, the path from chain 5's last flop
(``page_write_data[84]`` in the page writer, about 1,500 um from its scan-out
mux) to ``out_data[5]`` missed the tester's output budget in capture and shift
at slow: by 16 ps in the flow's view and 1 ps in sign-off's, after the
test-mode round had sized and buffered it as far as the repair would. A larger
area allowance for the repair gained nothing, and neither did splitting the
side loads off every net of the path. The budget takes in the launching flop's
whole clock insertion (3.17 ns there), so the test-mode round now lets the flop
at the start of a path to an output that is still short of the repair margin
take its clock from its leaf buffer's input, when that is a clock buffer with
fewer than eight loads. The flop's inputs gain hold by the move and the paths it
launches lose as much; ``page_write_data[84]``'s SRAM data inputs had 0.29 ns
of hold at fast before it, and its data input 2.11 ns of setup at slow in func.

On release 1.2's new layout, release 1.3's view (the kit's cell Liberty with
the bond pad load) missed setup in func at slow on the scanner's path from
``select_page[3]`` through the threshold compare to ``output_turn``: -0.105 ns
in the flow's reports, -0.076 ns in sign-off's ``slack`` check, where an
``inv_1`` drove 105 fF in 0.70 ns. The repair took back every sizing step
there, even with a larger area allowance. The ECO's edit step now sizes in a
session of that view, the largest delay of the worst path first, and on this
layout gives ``u_core/u_scanner/_2386_`` an ``inv_8`` (worst func slack at slow
then +0.213 ns in the edit step's session). On the final layout the same
path ends at ``output_turn`` with +0.122 ns in the flow's final reports and
+0.157 ns in sign-off, the worst setup of release 1.3.

Test clock skew at the link
---------------------------

Sign-off's ``clocks`` check holds the registers at the test clock's ports
within 0.5 ns of their mean in capture and shift. On release 1.1's base with
the spaced ring it read 0.545 ns: the link's tree is shallower than the core
units', and its registers came earliest. The test-mode round of the ECO stage
now reads the test clock arrivals at slow on the routed layout and, while the
earliest register is a link register more than 0.35 ns ahead of the mean, puts
a delay cell (``test_clock_link_route_delay_N``) on the test input of the
link's root clock multiplexer, which carries the clock in the test modes
alone, then places, routes and extracts before judging again. The link
registers then capture later in the test modes by as much; the round's setup
repair and sign-off judge the paths that this moves.

.. list-table:: Test clock at slow, routed, flow's view (ns)
   :header-rows: 1

   * - Part
     - Mean less earliest, before
     - Delay cells
     - Mean less earliest, after
     - Sign-off port skew
   * - Release 1.1's base (and the ECOs of 1.2 and 1.3 on it)
     - 0.516 (link)
     - 1
     - 0.356 (not link)
     - 0.390 (1.2: 0.391)
   * - 150 MHz grade
     - 0.458 (link)
     - 1
     - 0.370 (not link)
     - 0.369
   * - Release 1.5's base (and its metal ECO)
     - 0.350 (link; above 0.35 before rounding)
     - 1
     - 0.165 (link)
     - 0.167
   * - Release 1.7's base
     - 0.250 (not link)
     - 0
     - 
     - 0.247

What was run and what was not
-----------------------------

Whole sign-off runs with ``--record`` on the builds of commits fcba9db and
73a7a14, which have the build inputs of commit 7242a7f; each renewed its
configuration's rows of the run record table (``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Test clock port skew (ns)
     - Power (mW)
   * - ``zsr_chip``
     - SIGNOFF PASS
     - +0.370
     - +0.109
     - 0.390
     - 23.3
   * - ``zsr_chip_eco``
     - SIGNOFF PASS
     - +0.170
     - +0.109
     - 0.391
     - 23.3
   * - ``zsr_chip_r13``
     - SIGNOFF PASS
     - +0.157
     - +0.108
     - 0.391
     - 23.5
   * - ``zsr_chip_150``
     - SIGNOFF PASS
     - +0.149
     - +0.058
     - 0.369
     - 24.6
   * - ``zsr_chip_spare``
     - SIGNOFF PASS
     - +0.051
     - +0.062
     - 0.167
     - 25.7
   * - ``zsr_chip_metal``
     - SIGNOFF OPEN: ``goals`` counts a cell added and one removed (the ``tool:`` rows of the pending list)
     - +0.051
     - +0.062
     - 0.167
     - 25.7
   * - ``zsr_chip_metal_137``
     - SIGNOFF OPEN: the same
     - +0.051
     - +0.062
     - 0.167
     - 24.6
   * - ``zsr_chip_power``
     - SIGNOFF PASS
     - +0.424
     - +0.027
     - 0.247
     - 18.9
   * - ``zsr_chip_power_137``
     - SIGNOFF PASS
     - +0.424
     - +0.027
     - 0.247
     - 18.2

Release 1.3's ECO sizes the scanner's inverter as above: sign-off's worst
setup there is +0.157 ns in func at slow (flow and flat timing +0.122 ns), its
worst hold +0.108 ns at fast, and the bounds keep +0.868 ns (``host_ready``)
and +0.698 ns (``rst_n``) at slow.

Each part's own checks passed on its new layout: ``make final-checks`` and
``handoff-readback`` (release 1.1), ``eco-final-checks`` (release 1.2), the
checks of ``r13-signoff-all`` (release 1.3), and those of the grade's, release
1.5's and release 1.7's whole lanes. The pad ring deck check with the cut
described above passed both decks, with the recommended-rule notes alone, on
the final GDS of all seven parts (release 1.5's ECO shares its base's ring
and is checked on its own GDS). ``make release-defs-check`` matches the seven
final DEFs and ``make scan-errata-check`` matches its rebuild.

Once, on release 1.3's GDS, the maximal deck ended with a segmentation fault
in a worker thread of the DRC engine (exit 11), which stopped that part's
checks as a failure; the same GDS passed both decks when the check was run
again. The crash is not explained.

The clean ``make signoff``
--------------------------

One ``make signoff`` of commit d41f529 (build inputs as 766635d's), in a
fresh clone of the project with an empty build folder, ran from 07:37 to 09:59
and ended with exit 0. It rebuilt every part to GDS from its own sources,
release 1.2's and 1.3's ECOs and release 1.5's metal ECO included, and gave:

::

    SIGNOFF PASS zsr_chip: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS zsr_chip_150: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_spare: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS zsr_chip_power_137: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN zsr_chip_metal (not signed off): 31 passed; open: goals; not applicable: levels, faults
    SIGNOFF PASS zsr_chip_r13: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN zsr_chip_metal_137 (not signed off): 31 passed; open: goals; not applicable: levels, faults

The two open items are the pending ``tool:`` rows (``cells_added`` and
``cells_removed`` count 1 each), as before; ``make metal-cells`` passed in the
same run. The ``lock`` and ``record`` checks passed in all nine
configurations, so every main figure lies within 2% of ``runs/signoff.csv``;
the slacks, port skews, power and IR drop of the table above came out the
same to the last digit given. Every part's own checks passed (the hold buffer
areas, power between frames, IR drop of both modes, scan groups, equivalence,
threshold cones, hand-off read-back, scan errata rebuild, and the pad ring deck
check on all seven GDS). ``make release-defs-check`` matched the seven final
DEFs, its test failed release 1.2's DEF under release 1.1's checksum as it
must, and the run left every committed file of the clone as it was.

Two earlier attempts at this run did not end. The first, of commit 4ffc904 in
a clone where the command found no locked copies (its ``lock`` check was
therefore not applicable), was joined by a second clone's run half an hour
later; the two together ran the machine out of memory, and its out-of-memory
killer ended release 1.3's sign-off process in the first and release 1.1's in
the second. Both were stopped, and the run above ran alone.
