Threshold rule ECO
==================

Release 1.2 makes a counter a hit at or above ``THRESHOLD`` and resets the
register to 1 (Threshold rule change in release 1.2). The layout of the
release is changed in place: sixteen OR gates go into free sites of the
scanner, and the register bank's ``threshold[0]`` holds its value inverted, as
synthesis maps a register that resets to 1. No start cell moves, and the 39
nets whose pins change are the only ones routed again.

The stage runs as ``make eco-layout`` on ``build/layout/final.odb``, the release's
final database, and writes ``build/eco/layout/final.def``, ``final.v`` and
``build/eco/gds/zsr_chip.gds``. Every step keeps a database: ``1_edit.odb``
(the edit and its placement), ``2_route.odb``, and one ``3_repair_*.odb`` for
each mode and corner.

Netlist difference
------------------

``make eco-synth`` runs the release's synthesis script and settings on the
patched copy of the sources. The two netlists differ in eleven modules, most
of it small restructuring that the patch did not ask for (inputs of a gate in
another order in ``test_control``, the SRAM wrapper split into two variants),
and synthesis cells went from 12,270 to 12,204. The difference is therefore
taken only over the logic that the patch touches.

The scanner has one compare for each of its 16 counters, each with its own
counter and one of the four threshold copies. A compare's cone is the set of
cells whose output depends on that counter and that copy alone, and on both.
``scripts/threshold_cones.py`` finds the cones from the ``threshold`` and
``group_counters`` registers, and simulates each on all 2^24 values of its
counter and threshold.

.. list-table::
   :header-rows: 1

   * - Module
     - Release synthesis
     - ECO synthesis
   * - ``scanner``, 16 compare cones
     - 375 cells, 796 nets, each cone "above"
     - 378 cells, 786 nets, each cone "at or above"
   * - ``scanner``, inverters of the threshold copies, shared with the
       copies' load logic
     - 50 cells
     - 51 cells
   * - ``config_bank``, ``threshold[0]``
     - register, AOI load mux, inverter into D
     - register holding the inverted value, AOI load mux, inverter after Q

The ECO synthesis rebuilt every cone (134 AOI22 where the release had 119, and
other mixes), so copying its cones would replace 375 cells. The release's
cones have one property that makes the change small: bit 0 of the counter and
of the threshold enters each cone in exactly one cell, as the AND pair
``c0 & !t0`` of an AOI (an A1/A2 or B1/B2 pair of ``sg13g2_a22oi_1``, or the
A pair of ``sg13g2_a21oi_1`` in counter 5). A compare is
``above = X | E & (c0 & !t0)``, where X and E come from bits 11 to 1 only, and
"at or above" is the same with ``c0 | !t0`` in place of the pair. So an
``sg13g2_or2_1`` of the pair's two nets, driving both pins of the pair, turns
each compare into the new one. The cone's output is its only net read outside
it (counter 7 has it in both polarities), so nothing else sees the change,
and the two nets that the OR reads keep their values for their other loads.
The script checks each changed cone on all 2^24 inputs before the layout is
touched, and ``make eco-cones`` checks the final netlist again.

For the register, swapping in a flop with a set input would resize a clock
tree sink. Instead the inverter that drove D moves behind Q: D takes the AOI's
inverted next value, the register resets to 0, the inverter gives 1 to the
loads, and the old D net carries the stored value from Q to the inverter and
to the next scan flop. The register keeps its name, place, clock and chain
position.

Estimate and sign-off figures
-----------------------------

The goals in the ECO's sign-off configuration were set from the difference
before the first run: 16 cells added, none removed or moved, and 39 nets (16
counter bit 0 nets, 4 inverted threshold bit 0 nets, 16 OR outputs, and the
register's output, next-value and stored-value nets).

The first layout missed the net bound. The router moved seven unchanged nets
beside the rewired AOI pins out of its way, and the register's old D net was
removed, so sign-off counted 47 rerouted nets (run ``eco_frozen``). Two
changes mended that. New cells now go into filler runs clear of Metal1 and
Metal2 wiring, nearest their AOI (2.9 to 15.8 um away). While the changed nets
route, every other signal net (19,264) is held: its wire is set aside and its
shapes stand in as special wiring, which the router leaves in place. With all
others held and the cells in their first places, the router found no access
to eight OR pins (DRT-0073), which is what led to the sites clear of wiring.
The old D net is reused for the stored value.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, frozen)
     - Goal
     - First layout (``eco_frozen``)
     - Final layout (``eco_try``, ``eco_goals``)
   * - cells_added
     - 16
     - 16
     - 16
   * - cells_removed
     - 0
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     -
     - 0
     - 0
   * - nets_rerouted
     - 39
     - 47
     - 39

Fillers are not counted: the edit took 23 out and filler placement put 41
back into the gaps. The frozen check keeps ports, pins, pin order, outline and
the clock tree, and passed 5 of 5 items.

Timing
------

A repair round runs in a mode and corner only where an end inside the core
misses that the release's layout did not miss in the same session. None was
needed. The release's one such miss, ``u_core/u_host_ready_sync/stage`` at
-0.012 ns in the flow's func session at the slow corner, is left aside, as are
the output ports, which the flow's sessions read 0.159 ns short in capture and
shift and sign-off reads as met.

Sign-off setup and hold slack in ns, from the release's run on the same final
DEF (``zsr_chip``) and from the ECO run ``eco_try``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release
     - Setup, ECO
     - Hold, release
     - Hold, ECO
   * - func
     - slow
     - 0.518
     - 0.518
     - 0.323
     - 0.323
   * - func
     - fast
     - 3.106
     - 3.106
     - 0.108
     - 0.108
   * - capture
     - slow
     - 0.408
     - 0.408
     - 0.323
     - 0.323
   * - capture
     - fast
     - 4.042
     - 4.042
     - 0.108
     - 0.108
   * - shift
     - slow
     - 0.408
     - 0.408
     - 0.323
     - 0.323
   * - shift
     - fast
     - 4.042
     - 4.042
     - 0.108
     - 0.108

The worst slack through the sixteen bit 0 cells, in the flow's func session
on the extracted layout, went from 0.76 to 0.59 ns for setup at the slow
corner (``group_end``), and from 0.55 to 0.56 ns for hold at the fast corner
(``group_hits[5]``). The paths through ``threshold[0]`` keep 4.5 ns of setup
and 0.24 ns of hold or more.

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-cones``
     - 16 of 16 compares "at or above" on all 16,777,216 inputs
   * - ``make eco-cones-test``
     - 2 passed: the check fails on the release netlist (0 of 16) and passes
       on the ECO synthesis
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0), final netlist against the patched RTL; the
       release's final netlist against the same RTL ends INCONCLUSIVE (exit 2)
   * - sign-off ``eco_try``, ``--only logic,timing,layout``
     - 19 passed (equiv, rtl, frozen, slack, routing among them); power and
       ir failed, see below
   * - sign-off ``eco_bench_try``, ``--only gatesim,power,ir``
     - 3 passed, with the bench and model patches for the new rule applied
       to the ECO's copy of the sources: gatesim 24 of 24, 23.163 mW
   * - sign-off ``eco_decks`` (``make eco-decks``), ``--only drc,lvs``
     - lvs 23 of 23 in 711 s, drc 3 of 3 with the kit's extra rules in
       1,392 s

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  rtl          6 of 6 items passed, 132 s
   PASS  frozen       5 of 5 items passed, 48 s
   PASS  slack        63 of 63 items passed, 123 s
   PASS  routing      6 of 6 items passed, 131 s
   ERROR power        0 of 1 items passed, 133 s
         error run: the workload test=workload fails on the final netlist: BENCH FAIL frame 0
         page 0 (link page 0, threshold 300, 78 hits) part 0 word 1 is 00d9, expected 004e

In ``eco_try`` the copy of the sources had the RTL patch alone, so the model
still counted hits above the threshold and the workload failed on the new
netlist, as it must.

A second ``make eco-layout`` after the last script change gave the same final DEF
and netlist byte for byte, and a GDS that differs only in its time stamps.

Whole sign-off runs
-------------------

Once the bench and model patches were in ``eco/``, the whole ECO sign-off
ran first on a working build with ``--record``, which wrote the ECO's rows of
``runs/signoff.csv`` (commit f74ea39), and then in the clean-checkout
``make signoff`` of releases 1.1 and 1.2 (run record "Release 1.1 and 1.2").
The working build's run:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 133 s
   PASS  slack        63 of 63 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 1043 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zsr_chip_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen figures: cells_added=16 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

Not run
-------

No repair round ran, since no end missed, so the repair step's route, which
does not hold unchanged nets, is untried on this layout. The ECO has no
hand-off views of its own; its pins, clock tree and sign-off slack equal
release 1.1's.
