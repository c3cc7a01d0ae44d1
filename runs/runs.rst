Runs
====

One row per run that decided something. Before the tree, timing is setup and
hold at the slow corner in func mode with ideal clocks. From the routed layout
on, it is the sign-off command's worst slack over all modes and corners. Cell
area is the standard cells of the layout, without pads, macros and fillers.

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
   * - `Scan groups and chains <scan.rst>`_
     - 9dc394c
     - placement
     - 0.13
     - 0.00
     - -0.68
     - 0
     - not run
     - 
   * - `Clock trees and routing <clock-tree-and-route.rst>`_
     - beea6ed
     - detailed route
     - -0.03 (capture -1.64)
     - 
     - capture -1.01
     - 0
     - 0 router
     - 333,882
   * - `GDS and decks <gds-and-decks.rst>`_
     - 4645b08
     - GDS
     - 
     - 
     - 
     - 0
     - 71 (Pad.dR)
     - 
   * - `Power grid <power-grid.rst>`_
     - 29d7f86
     - GDS
     - 
     - 
     - 
     - 0
     - 
     - 
   * - `Whole sign-off <signoff-runs.rst>`_, first
     - 89ef2a0
     - sign-off
     - +0.174
     - 0
     - +0.109
     - 0
     - 7 (Slt.c.TM1, Slt.c.TM2)
     - 330,335
   * - `Whole sign-off <signoff-runs.rst>`_, second
     - febe48c
     - sign-off, SIGNOFF PASS
     - +0.172
     - 0
     - +0.110
     - 0
     - 0
     - 331,231
   * - `Hand-off views <handoff.rst>`_
     - 17461e8
     - hand-off views, rebuilt 17 of 17
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Power grid <power-grid.rst>`_, own IR analysis corrected
     - 120b351
     - IR on the final layout of febe48c
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Starting utilization <utilization.rst>`_, third attempt
     - 19b46b4
     - detailed route
     - +0.408
     - 0
     - +0.108
     - 0
     - 0 router
     - 337,447
   * - `Whole sign-off <signoff-runs.rst>`_, third, new floorplan
     - 2f6c05f
     - sign-off, rebuilt and record stale
     - +0.408
     - 0
     - +0.108
     - 0
     - 0
     - 337,447
   * - `Release 1.0 <release-1.0.rst>`_, clean checkout
     - e6eba70
     - sign-off and release, SIGNOFF PASS
     - +0.408
     - 0
     - +0.108
     - 0
     - 0
     - 337,447
   * - `GDS and decks <gds-and-decks.rst>`_, the kit's extra rules
     - 30b3533
     - DRC with the extra rules on the release 1.0 layout, PASS, none fired
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `Hand-off views <handoff.rst>`_, Liberty and SPEF at their RC corners
     - 6e33817
     - hand-off views and read-back at the corners' RC on sign-off's cell Liberty, PASS at 3 corners
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Power grid <power-grid.rst>`_, clock load of the own analysis
     - 2a03251
     - own IR at sign-off's load within 0.6% at its worst node, func and shift again at 1.25 x
     - 
     - 
     - 
     - 
     - 
     - 
   * - `ECO bench <eco-bench.rst>`_, threshold rule of release 1.2
     - 8cf50ba
     - function on the patched copy: bench 12 of 12, lines 582 of 582, branches 252 of 252, mutants 30 of 30 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Threshold rule ECO <eco-threshold.rst>`_
     - f74ea39
     - ECO sign-off with --record, SIGNOFF PASS; 16 cells added, 0 moved, 39 nets rerouted
     - +0.408
     - 0
     - +0.108
     - 0
     - 0
     - 337,593
   * - `Release 1.1 and 1.2 <release-1.1.rst>`_, clean checkout, release
     - f74ea39
     - release configuration, sign-off and release, SIGNOFF PASS
     - +0.408
     - 0
     - +0.108
     - 0
     - 0
     - 337,447
   * - `Release 1.1 and 1.2 <release-1.1.rst>`_, clean checkout, ECO
     - f74ea39
     - ECO sign-off and release, SIGNOFF PASS
     - +0.408
     - 0
     - +0.108
     - 0
     - 0
     - 337,593
   * - `Timing ECO of release 1.3 <eco-timing.rst>`_, baseline on the kit's Liberty, release 1.2's layout
     - bf739c4
     - sign-off, SIGNOFF FAIL (``frozen`` on its own start, ``record`` not yet written)
     - +0.358
     - 0
     - +0.088
     - 0
     - 0
     - 337,593
   * - `Three timings on the same paths <three-timings.rst>`_, release 1.2's layout
     - a269365
     - analysis, steps add up to each timing
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Pad nets' load <pad-nets.rst>`_, release 1.2's layout
     - 3e781e3
     - analysis, 1.62 pF of which 0.12 pF physical
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Timing ECO of release 1.3 <eco-timing.rst>`_, first sign-off
     - 8be7924
     - ECO sign-off, SIGNOFF PASS (no hand-off views listed yet)
     - +0.294
     - 0
     - +0.088
     - 0
     - 0
     - 337,578
   * - `Timing ECO of release 1.3 <eco-timing.rst>`_, with its hand-off
     - 8c3a64d
     - ECO sign-off, SIGNOFF PASS, rebuilt 17 of 17
     - +0.294
     - 0
     - +0.088
     - 0
     - 0
     - 337,578
   * - `Release 1.3 <release-1.3.rst>`_, clean checkout, releases 1.1, 1.2 and 1.3 and their release runs
     - d3a24c7
     - sign-off of all three and release, SIGNOFF PASS
     - +0.294
     - 0
     - +0.088
     - 0
     - 0
     - 337,578
   * - `150 MHz speed grade <speed-grade.rst>`_, layout run 7, first routed layout at 6.666 ns
     - 349b804 (its flow, bar the ECO round's margin rule)
     - sign-off ``slack`` and ``electrical`` only
     - +0.429
     - 0
     - +0.002
     - 0
     - 0 (router)
     - 339,740
   * - `150 MHz speed grade <speed-grade.rst>`_, layout run 8, ECO round below the margins
     - 349b804
     - sign-off ``slack`` and ``electrical`` only
     - +0.429
     - 0
     - +0.063
     - 0
     - 0 (router)
     - 339,935
   * - `150 MHz speed grade <speed-grade.rst>`_, layout run 11, SRAM advance and hold trim
     - 718d935
     - whole sign-off, SIGNOFF FAIL (``record`` not yet written, 30 passed)
     - +0.116
     - 0
     - +0.046
     - 0
     - 0
     - 331,823
   * - `Release 1.4 <release-1.4.rst>`_, clean checkout, releases 1.1 to 1.3 and the 150 MHz grade and their release runs
     - 731166a
     - sign-off of all four and release, SIGNOFF PASS
     - +0.116
     - 0
     - +0.046
     - 0
     - 0
     - 331,823
   * - `Spare cells and the metal-only ECO <spare-metal.rst>`_, base, placement trials 1 to 4
     - 4ce5110
     - placement and global-route trial
     - 0
     - 0
     - 0
     - 2 tracks on 2 edges
     - 
     - 
   * - `Spare cells and the metal-only ECO <spare-metal.rst>`_, base, first layout and its whole sign-off run, then ``--record``
     - b494b52
     - whole sign-off, SIGNOFF FAIL (``record`` not yet written, 29 passed), then SIGNOFF PASS
     - +0.113
     - 0
     - +0.039
     - 0
     - 0
     - 363,216
   * - `Spare cells and the metal-only ECO <spare-metal.rst>`_, metal ECO at 150 and at 137 MHz, whole runs with ``--record``
     - 5ee45e5
     - whole sign-off, SIGNOFF FAIL (``goals``: 1 cell added, 1 removed, read by the command; 30 passed)
     - +0.112
     - 0
     - +0.039
     - 0
     - 0
     - 363,216
   * - `Release 1.5 <release-1.5.rst>`_, clean checkout, releases 1.1 to 1.4, the base and the ECO at both clocks, and their release runs
     - 5d76b97, c3c5983
     - sign-off of all seven and release: SIGNOFF PASS for five, SIGNOFF OPEN for the ECO's two (the ``tool:`` row)
     - +0.112
     - 0
     - +0.039
     - 0
     - 0
     - 363,216
   * - `Power breakdown <power-breakdown.rst>`_, release 1.5's base at 150 and 137 MHz
     - e472367
     - own power analysis, between frames and at full load
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Release 1.6 <release-1.6.rst>`_, trial layouts 1 to 13 of the base of revision 2
     - a790642 to f67c147
     - filled GDS; sign-off of layouts 8 and 11
     - -0.053 to +0.470 (capture and shift, routed)
     - 
     - -0.133 to +0.211
     - 0
     - 0
     - 
   * - `Release 1.6 <release-1.6.rst>`_, layout 14, whole sign-off runs at 150 and 137 MHz
     - 8aceb6f
     - sign-off: every check passed but ``rebuilt`` and ``record``
     - +0.413
     - 0
     - +0.021
     - 0
     - 0
     - 363,876
   * - `Release 1.6 <release-1.6.rst>`_, clean checkout, releases 1.1 to 1.6 in four lanes
     - e7932fc, 3db9995
     - sign-off of all nine: PASS for five, OPEN for release 1.5's ECO (the ``tool:`` row), FAIL for release 1.6 on ``rebuilt``, then SIGNOFF PASS for both power configurations at 3db9995
     - +0.413
     - 0
     - +0.021
     - 0
     - 0
     - 363,876
   * - `Release 1.6 <release-1.6.rst>`_, clean checkout of the release commit, four lanes
     - 3b826f2
     - sign-off of all nine: PASS for seven, OPEN for release 1.5's ECO (the ``tool:`` row); ``--release`` PASS for both power configurations
     - +0.413
     - 0
     - +0.021
     - 0
     - 0
     - 363,876
   * - `Release 1.6 <release-1.6.rst>`_, clean checkout after the release, four lanes
     - 2529376
     - sign-off of all nine: PASS for seven, OPEN for release 1.5's ECO (the ``tool:`` row, tried again); release 1.6 rebuilt byte for byte
     - +0.413
     - 0
     - +0.021
     - 0
     - 0
     - 363,876
   * - `Release 1.6 <release-1.6.rst>`_, the gate, reset and data clock watches
     - 0cb9be5
     - whole sign-off of both power configurations with the new benches: PASS; changed-units mutants 29 of 30
     - +0.413
     - 0
     - +0.021
     - 0
     - 0
     - 363,876
   * - `Release 1.7 <release-1.7.rst>`_, layouts 1 to 4 of the mended netlist
     - f22e783
     - layout 1 routed (lead 0.885 ns, under its range); 2 to 4 stopped in the tree stage
     - +0.276 (flow)
     - 0
     - +0.062 (flow)
     - 0
     - 
     - 
   * - `Release 1.7 <release-1.7.rst>`_, layout 5, whole sign-off runs at 150 and 137 MHz
     - 982b8ce
     - SIGNOFF PASS at both clocks (30 checks); own checks passed
     - +0.290
     - 0
     - +0.029
     - 0
     - 0
     - 357,308
   * - `Release 1.8 <release-1.8.rst>`_, every part laid out again on the spaced pad ring, whole sign-off runs of the nine configurations
     - 73a7a14
     - SIGNOFF PASS for seven configurations, OPEN for release 1.5's ECO at both clocks (the ``tool:`` rows); own checks and the pad ring deck check passed
     - +0.051 (worst of the nine; release 1.3 +0.157)
     - 0
     - +0.027 (worst of the nine; release 1.3 +0.108)
     - 0
     - 0
     - 338,079 (release 1.3)
   * - `Release 1.8 <release-1.8.rst>`_, clean checkout, one ``make signoff`` of every part and ECO in four lanes
     - d41f529
     - exit 0: SIGNOFF PASS for seven configurations, OPEN for release 1.5's ECO at both clocks (the ``tool:`` rows); lock and record checks passed; own checks passed; seven final DEFs matched
     - +0.051 (worst of the nine; release 1.3 +0.157)
     - 0
     - +0.027 (worst of the nine; release 1.3 +0.108)
     - 0
     - 0
     - 338,079 (release 1.3)

The three floorplan attempts for the 50% starting utilization are recorded in
`Starting utilization <utilization.rst>`_: the stacked blocks (41.5%, kept
until commit 19b46b4), a tighter version of them (48.3%, one overflowing edge,
placed func WNS -0.94 ns, not kept), and the one-tier arrangement (49.8%,
kept).

The mutant that survives the sign-off mutant check, the scanner's threshold
copy on an inverted ``start``, is shown equivalent in
`Threshold mutant <mutants.rst>`_ (no difference in 8,000,000 cycles beside the
design's scanner, the page writer's part proved, both planted changes caught).

RTL freeze
----------

The RTL froze at commit f84e218, the last change that the layout runs called
for (``out_valid`` through a test-mode mux). Coverage runs in CI from then on.
A later RTL change needs a reason from a report, a review or a failing test.
