Pad nets' load
==============

Every signal port of the chip runs through a pad net with three members: the
port's DEF pin (a 70 x 70 um Metal5 shape), the ``pad`` pin of its pad cell
(``sg13g2_IOPadIn`` or ``sg13g2_IOPadOut16mA``, a 70 x 3 um strip on Metal2 to
TopMetal2 at the cell's outer edge) and the ``pad`` pin of the bond pad cover
cell ``bondpad_70x70`` beside it (70 x 70 um on Metal2 to TopMetal2). The net
has no routed wire. The port pin lies exactly on the bond pad, and the bond
pad abuts the pad cell's strip. The layout's extraction gave each of the 51 pad
nets 1.620 to 1.622 pF, where the sign-off extraction leaves them out. This
record finds where the figure comes from, sets it against a hand estimate and
changes the flow so that a release can time the pads with their physical
load. All runs are on the final database of release 1.2
(``build/eco/layout/final.odb`` and its DEF).

Where the 1.62 pF comes from
----------------------------

We extracted scratch copies of the database with the flow's rules and wrote
the SPEF of the 51 pad nets, changing one member at a time on every pad net.

.. list-table:: Pad net capacitance by variant, all 51 nets (pF)
   :header-rows: 1

   * - Variant
     - Capacitance
   * - as built
     - 1.620 to 1.622
   * - port pin removed
     - 1.620 to 1.622
   * - pad cell's pin disconnected
     - 1.634 to 1.636
   * - bond pad's pin disconnected, or the bond pads removed
     - 0.389
   * - port pin alone (bond pad and pad cell disconnected)
     - 0.391
   * - pad cell's pin alone (bond pad disconnected, port pin removed)
     - 0

So the figure is the bond pad's pin shapes, which the extractor takes as the
net's metal. The port pin merges with the bond pad's Metal5 plate and adds
nothing, and the pad cell's pin shapes are not counted at all, so no shape is
counted twice. Couplings are 0 to 4.9 fF a net, all to the neighbouring pads
(0.8 fF between bond pads and 1.6 fF between pad cell nodes on the east side).
Everything else is capacitance to ground, that is to the substrate, since no
other metal lies under or above a bond pad. In the final GDS the areas under
the bond pads of ``out_data[1]`` and ``core_clk`` hold no Metal1, Activ or
fill.

To split the bond pad into its plates we replaced each port pin by single
plates of one layer, with the bond pads and pad cells taken out. Two plate
sizes (70 and 35 um square) give the extractor's area and edge terms.

.. list-table:: Single plates in the extraction and on silicon
   :header-rows: 1

   * - Layer
     - Extracted, 70 x 70 um (fF)
     - Extracted area term (aF/um2)
     - Extracted edge term (aF/um)
     - Plate alone over the field oxide, from the stack (aF/um2)
   * - Metal2
     - 397.3
     - 79.2
     - 32.9
     - 18.2
   * - Metal3
     - 375.4
     - 74.8
     - 31.5
     - 12.0
   * - Metal4
     - 402.8
     - 80.5
     - 29.7
     - 9.0
   * - Metal5
     - 391.3
     - 78.2
     - 29.4
     - 7.1
   * - TopMetal1
     - 41.8
     - 6.7
     - 32.8
     - 5.7
   * - TopMetal2
     - 26.2
     - 4.0
     - 24.1
     - 3.2

The six plates add up to 1,634.8 fF, and the six as one stack gave 1,634.3 fF.
The extractor therefore takes every plate to the substrate as if it were alone,
and the plates of one net do not shield each other. On Metal2 to Metal5 it also
takes about 80 aF/um2 for a plate over bare substrate, which is more than the
process gives between two adjacent metals (68 aF/um2). The rules cannot say
better for such a plate. The flow's ``rcx_patterns.rules`` equals the kit's
own OpenRCX rules file, and each layer's table holds one width (0.2 um on
Metal2 to Metal5, 1.64 um on TopMetal1, 2 um on TopMetal2). A lone line over
the substrate there has 40.8 aF/um on Metal2 and 37.2 aF/um on Metal5, which
is mostly the fringe of both edges (a 0.2 um Metal2 line has 3.6 aF/um of
area). A 70 um plate lies 350 widths outside the table, so its area term is
an extrapolation.

Hand estimate
-------------

The bond pad cell draws Metal2 to TopMetal2 with vias between them, so it is
one stack whose lowest face is Metal2. The dielectrics below it are given in
the SG13G2 Process Specification, Rev. 1.2, section 1.1 (figures 1.1.1 and
1.1.2) and section 2.16: field oxide 400 nm at a permittivity of 3.95, then
ILD0 (620 nm effective), the Metal1 level (420 nm) and ILD1 (540 nm), all at
4.1.

Area term:

.. code-block:: text

   sum of t / er  = 0.400 / 3.95 + (0.620 + 0.420 + 0.540) / 4.1 = 0.1013 + 0.3854 = 0.4866 um
   C / A          = e0 / 0.4866 um = 8.854 aF/um / 0.4866 um = 18.2 aF/um2
   area           = 70 um x 70 um = 4,900 um2
   C area         = 4,900 x 18.2 aF = 89 fF

The same stack gives 35.1 aF/um2 from Metal1 to the substrate and 67.2 aF/um2
from Metal1 to Metal2, against 37 (31 to 43) and 68 (54 to 82) aF/um2 in
section 2.17 of the specification, so the stack reproduces the measured area
capacitances.

Edge term. The stack is 12.23 um tall from the bottom of Metal2 to the top of
TopMetal2 (4 x 0.49 um of Metal2 to Metal5, 3 x 0.54 um between them, 0.85,
2.0, 2.8 and 3.0 um up to TopMetal2), and its lowest face is 0.4866 x 4.1 =
2.0 um of oxide above the substrate. For a thick conductor over a plane the
fringe of one edge is about 2.1 to 2.5 times the permittivity (Sakurai and
Tamaru's thickness term gives 2.1, Yuan and Trick's formula 2.5), so about
80 aF/um:

.. code-block:: text

   e = 4.1 x 8.854 aF/um = 36.3 aF/um
   fringe of an edge = 2.2 x 36.3 aF/um = 80 aF/um
   C edges = 4 x 70 um x 80 aF/um = 22 fF

Neighbours. On the east side the bond pads stand 10 um apart, and the 12 um
tall stacks face each other over 70 um, so 36.3 x 12.2 / 10 x 70 aF = 3.1 fF
to each neighbour. The west side is 13 um apart, south and north 50 and 90 um.
The pad cell's ``iovss`` rail begins 7 um inside the cell. We count up to
15 fF for these and take 8 fF as the nominal.

.. list-table:: The bond pad's capacitance (fF)
   :header-rows: 1

   * - Term
     - Nominal
     - Range
   * - Area, Metal2 face to the substrate
     - 89
     - 75 to 103 (the specification's spread, 16%)
   * - Edges of the stack
     - 22
     - 11 to 33 (50%)
   * - Neighbouring pads and the pad cell's rail
     - 8
     - 0 to 15
   * - Total
     - 119, taken as 120
     - 86 to 151

Physical part and artifact
--------------------------

Of the 1.62 pF, about 0.12 pF is physical: the bond pad stack's capacitance to
the substrate and its neighbours, which exists on silicon and is in no Liberty
model. The remaining 1.50 pF is an artifact of the extraction. The five upper
plates counted to the substrate through the Metal2 plate below them make
1.24 pF (375 + 403 + 391 + 42 + 26 fF), and the Metal2 plate itself is counted
at 397 fF where the whole stack has about 120 fF, which leaves 0.28 pF. With
the pad cell's pin in the net the extraction comes out 14 fF lower than for
the bond pad alone. The port pin and the pad cell's strip are not part of the
artifact, since neither is counted.

The kit's ``sg13g2_IOPadIn`` Liberty gives its ``pad`` pin 0.221 pF at every
corner (0.195 to 0.244 pF as a range at slow). The bond pad is a separate cell with no
Liberty model, and the kit's netlist of the pad cells holds devices only, with
no wiring capacitance, so the pin can hold only the cell's protection diodes
and input devices, and none of the bond pad. ``sg13g2_IOPadOut16mA`` gives its
``pad`` pin no capacitance, its own output capacitance being in its delay
tables. The 0.12 pF therefore adds to both.

Fix
---

``flow/pad_nets.tcl`` holds the bond pad's capacitance (0.12 pF) and two
procedures. After each extraction a timing session calls
``pad_net_parasitics``, which writes the pad nets' SPEF, gives each pad net
0.12 pF on the bond pad's node as its only capacitance and reads the nets
back, so that the timer keeps every other net as extracted. The resistors stay
as extracted. The extracted couplings between pads go too, because the 0.12 pF
holds them. ``flow/handoff.tcl`` runs the same rewrite on the text of each
hand-off SPEF before the unit line is set, so the maximum and minimum RC views
carry 0.1344 and 0.1056 pF, and the Liberty views and the flat read-back
follow.

The fix acts only when ``ZSR_PAD_NETS=bond_pad`` is set, in the final timing
reports (``flow/report.tcl``) and the hand-off SPEF. Without it every session
runs as before, which keeps the layouts and hand-off views of releases 1.0 to
1.2 as they were built. The release 1.1 views rebuilt without the variable
(LEF, three Liberty views, three SDC views) are equal to the committed ones
byte for byte. Release 1.3's own sessions (its ECO and its reports) take the
same figure another way, as sign-off does: they leave the pad nets out of the
extraction and read ``sdc/pad_load.sdc`` (specification "Release 1.3: the
kit's cell Liberty and the timing ECO").

``make pad-nets-check`` reads the three hand-off SPEF files and fails where a
pad net lies outside 0.085 to 0.155 pF, the hand estimate's range. On release
1.2's layout without the variable it fails:

.. code-block:: text

   FAIL build/eco/handoff/zsr_chip_max.spef: 51 pad nets, 1.8143 to 1.8165 pF (range 0.085 to 0.155 pF)
   FAIL build/eco/handoff/zsr_chip_nom.spef: 51 pad nets, 1.6199 to 1.6219 pF (range 0.085 to 0.155 pF)
   FAIL build/eco/handoff/zsr_chip_min.spef: 51 pad nets, 1.4255 to 1.4273 pF (range 0.085 to 0.155 pF)

and with it it passes:

.. code-block:: text

   PASS build/eco/handoff/zsr_chip_max.spef: 51 pad nets, 0.1344 to 0.1344 pF (range 0.085 to 0.155 pF)
   PASS build/eco/handoff/zsr_chip_nom.spef: 51 pad nets, 0.1200 to 0.1200 pF (range 0.085 to 0.155 pF)
   PASS build/eco/handoff/zsr_chip_min.spef: 51 pad nets, 0.1056 to 0.1056 pF (range 0.085 to 0.155 pF)

Before and after
----------------

Commands, on release 1.2's layout in a build of its own, first without and
then with ``ZSR_PAD_NETS=bond_pad``:

.. code-block:: text

   make -o build/eco/layout/final.odb BUILD=build/eco SIGNOFF_FUNC_TIMING=build/signoff/zsr_chip_eco/timing/func \
     build/eco/layout/final_timing_{func,capture,shift}_{slow,typical,fast}.rpt handoff-readback
   make -o build/eco/layout/final.odb BUILD=build/eco pad-nets-check
   signoff run signoff/zsr_chip_r13.toml -D build=build -D layout=eco --only timing --out build/signoff/padnets_timing -j 4

The reports without the variable are equal to those that were in the build
folder before. The reports print a worst slack only where it is
negative, so the table takes the worst slack with three digits from a session
set up as the report's, after the same extraction.

.. list-table:: Worst slack of the layout's final timing, release 1.2 (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - func, slow
     - -0.012
     - +0.494
     - +0.310
     - +0.310
   * - func, typical
     - +1.826
     - +2.135
     - +0.187
     - +0.187
   * - func, fast
     - +2.849
     - +3.076
     - +0.108
     - +0.108
   * - capture, slow
     - -0.159
     - +0.464
     - +0.310
     - +0.310
   * - capture, typical
     - +3.026
     - +3.119
     - +0.187
     - +0.187
   * - capture, fast
     - +3.900
     - +3.954
     - +0.108
     - +0.108
   * - shift, slow
     - -0.159
     - +0.464
     - +0.322
     - +0.322
   * - shift, typical
     - +3.178
     - +3.515
     - +0.187
     - +0.187
   * - shift, fast
     - +3.900
     - +3.954
     - +0.108
     - +0.108

The func miss at slow was ``host_ready`` into ``u_core/u_host_ready_sync/stage``
(now +0.494 ns), and the capture and shift misses were ``out_data[1]`` against
the tester's output budget (now +0.464 ns). Hold is unchanged, because its
worst ends lie inside the core.

.. list-table:: Pad nets and the read-back, release 1.2
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Wire capacitance of a pad net in the timing sessions (pF)
     - 1.620 to 1.622
     - 0.120
   * - ``core_clk`` net with the pad pin (pF)
     - 1.815 to 1.864
     - 0.315 to 0.364
   * - ``out_data[1]`` net with the board's 10 pF (pF)
     - 11.622
     - 10.120
   * - Port capacitance in the slow Liberty view, ``core_clk`` and ``out_data[1]`` (pF)
     - 2.058, 1.817
     - 0.378, 0.134
   * - ``host_ready`` bound in the flat session at slow, maximum RC (ns)
     - -0.103
     - +0.468
   * - The same in the Liberty view (ns)
     - +2.108
     - +2.683
   * - Liberty less flat, clock-to-output at slow, late and early (ps)
     - +4.8 to +7.1, -8.7 to -7.1
     - +7.0 to +7.5, -7.1 to -6.2
   * - Liberty less sign-off, clock-to-output at slow, late and early (ps)
     - +80.0 to +95.2, -63.3 to -50.1
     - +23.5 to +28.8, +8.1 to +30.9

The read-back passed at all three corners before and after. Its lines at slow
after the fix:

.. code-block:: text

   clock-to-output against out_clk, late: Liberty 3.8529 to 4.4814 ns, Liberty less flat +7.0 to +7.5 ps over 17 outputs (limit 15 ps)
   clock-to-output against out_clk, early: Liberty 1.9916 to 2.5906 ns, Liberty less flat -7.1 to -6.2 ps over 17 outputs (limit 15 ps)
   bound only, not judged: host_ready setup Liberty +2.6828 ns, flat +0.4675 ns
   PASS slow: Liberty read-back against the flat timing

The sign-off timing of the same layout on the kit's cell Liberty passed (63 of
63 slack items). It gives ``host_ready`` +0.513 ns at slow, against +0.494 ns
in the flow's report after the fix, and the tester's output budget +0.358 ns
(``out_data[11]`` in capture and shift at slow), against +0.464 ns. Sign-off
times the slow corner at maximum RC and the flow's reports at nominal RC, and
sign-off leaves the 0.12 pF out, so the two are not expected to agree exactly.

Not checked
-----------

- The early clock-to-output of the Liberty views is now later than sign-off's
  by 8 to 31 ps at slow, 11 to 27 ps at typical and 21 to 26 ps at fast, where
  it was earlier before. For the host's hold the views are thus up to 31 ps
  optimistic against sign-off. The sign-off figures are those of release 1.2's
  own sign-off run on the platform's cell Liberty, and the read-back does not
  judge them. The views' worst output hold slack is +0.479 ns (fast) or more.
- The 0.12 pF is a hand estimate, not a field solution. The wiring inside the
  pad cell from its strip to the protection devices is in no model and was not
  estimated.
- Releases 1.0 to 1.2 keep the plain extraction. A build made without the
  variable must be remade to take it, since make sees no file change. A hook
  for the layout sessions (the ECO rounds and the output delay sessions) was
  tried on a branch and not taken, since it changed scripts that the released
  layouts are rebuilt from. With it, the threshold ECO's listing session
  (``flow/eco_repair.tcl``, func at slow) took the pad load and listed no
  release miss inside the core, where it lists
  ``u_core/u_host_ready_sync/stage`` without it.
- ``make pad-nets-check`` does not run on the views of release 1.1, which
  would fail it. It runs on release 1.3's hand-off SPEF.
