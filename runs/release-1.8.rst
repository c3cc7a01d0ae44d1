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
a part's GDS (pads, fillers, corners and bond pads whole, with every wire, via
and fill shape of the top that reaches into them, unclipped) and runs the
kit's main and maximal decks on the cut side by side. On the old floorplan it
fails on TV2.b (44 markers); on the new one both decks report recommended rules
alone:

.. code-block:: text

   NOTE main deck Pad.fR_M2 ... Pad.fR_TM2, a recommended rule (Metaln exit length 7 um)
   NOTE maximal deck Pad.d1R, a recommended rule (pad to Activ 11.2 um)
   NOTE maximal deck Pad.kR, a recommended rule (no TopVia2 under a pad)

These come from the kit's pad cells as they meet the layout platform's bond
pad, the same at every pad and on the old ring, and are not changed. The check
test holds the deck check to a row of VDD, IOVDD and VSS pads kept apart by
fillers (passes) and the same pads abutting (fails on TV2.b and Cnt.b alone).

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
then +0.213 ns in the flow's view). Sign-off has not judged the result yet.

What was run and what was not
-----------------------------

Sign-off's ``slack`` check alone, on the build of 0dcb7e4 before release 1.3's
drive change:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
   * - ``zsr_chip``
     - +0.370
     - +0.109
   * - ``zsr_chip_eco``
     - +0.170
     - +0.109
   * - ``zsr_chip_r13``
     - -0.076 (before the drive change)
     - +0.102
   * - ``zsr_chip_150``
     - +0.149
     - +0.058
   * - ``zsr_chip_spare``
     - +0.051
     - +0.062
   * - ``zsr_chip_power``, ``zsr_chip_power_137``
     - +0.424
     - +0.027

``make release-defs-check`` matches the seven final DEFs and the scan errata
match their rebuild. Not run on these layouts: whole sign-off runs of the nine
configurations, ``--record``, the parts' own final checks (IR, power between
frames, scan, equivalence, timing checks, read-back), and a clean ``make
signoff``.

The pad ring deck check on the final GDS (``scripts/ring_decks.py``, 2 threads)
passed both decks, with the recommended-rule notes above alone, for the 150 MHz
grade, release 1.3 and release 1.7's base. On release 1.5's base and its metal
ECO the maximal deck marks one M3.d place at (310.0, 810.5) um, on the inner
edge of a west pad, which is not yet examined: it may be a wire piece that the
cut takes without the rest of its net, or a real fault. The GDS of release 1.1
and release 1.2's ECO were not built in this session, so the check did not
run on them.

.. code-block:: text

   PASS main deck: no rule of 591 broken
   PASS maximal deck: no rule of 242 broken             (grade, release 1.3, release 1.7)
   FAIL maximal deck M3.d: 1 markers, first polygon: (309.975,810.495;...)   (release 1.5 base and ECO)
