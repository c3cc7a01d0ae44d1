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

The kit's extra rules
---------------------

Over 10,000 cells the sign-off command runs the kit's main rules only, unless
the configuration asks for the extra rules, and it leaves them out of every
release run. The release 1.0 records ran without them. With
``[decks] extra_rules = true`` the command splits the extra deck (292 rules,
recommended rules included, flat mode) into six parts that run beside the main
tables. The first run with them was on the clean-checkout build of release 1.0
(commit e6eba70), configuration at commit 30b3533:

.. code-block:: text

   signoff run signoff/zsr_chip.toml -D build=CLEAN_BUILD --only drc --out ... -j 8
   PASS  drc          3 of 3 items passed, 1244 s
         note: not counted: 875 markers inside black boxes, where a bond pad meets its I/O cell
               (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

.. list-table:: Extra rules by part (klayout logs of that run)
   :header-rows: 1

   * - Part
     - Rules
     - Markers
     - Run time (s)
   * - 0 (seal ring, pads, slits, wells, implants and the rest)
     - 194
     - 0
     - 1,033
   * - 1 to 4 (latch-up)
     - 5
     - 0
     - 186 to 474
   * - 5 (fill, slits, metal ends)
     - 93
     - 0
     - 257

No extra rule fired, so nothing in the flow changed for them, and the whole
DRC took no longer than before (1,244 s against 1,306 s), because the parts run
in parallel. The Pad.fR markers come from the main deck's recommended rule
on the metal that leaves a pad opening (7 um). They lie where the platform's
bond pad overlaps its I/O cell, inside the two kit cells, were there in every
earlier run, and the command does not count them.
