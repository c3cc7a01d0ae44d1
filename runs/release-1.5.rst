Release 1.5
===========

Release 1.5 is the metal-only ECO on a new base of the 150 MHz part with spare
cells, one die signed off at 150 MHz and at 137 MHz (specification "Spare cells
and the metal-only ECO", run record "Spare cells and the metal-only ECO"). Its
figures come from commit 5d76b97, whose layouts commit c3c5983 keeps (it
changes one make rule). ``make signoff`` builds and judges releases 1.1 to 1.4,
the base and the ECO at both clocks from a fresh clone with an empty build
folder, in three lanes side by side:

.. code-block:: text

   git clone <repository> clean && cd clean
   mkdir -p /var/cache/zsr/clean15 && ln -s /var/cache/zsr/clean15 build
   make signoff CORES=8
   signoff run signoff/NAME.toml -D build=build --release --out build/signoff/release_NAME -j 4

The first ``make signoff``, from a clone of 5d76b97 with an empty build
folder, took 2 hours 6 minutes on 15 cores (2:06:15 wall clock, 7.3 GB in the
largest process) and exited 2. Every layout, every sign-off run and every own
check that ran passed, but the ECO's own checks stopped at its equivalence,
which needed the ECO's synthesis before the sign-off target asked for it:

.. code-block:: text

   make[4]: *** No rule to make target 'build/metal/synth/synth.stamp', needed by 'build/metal/eq/report.json'.
   make[3]: *** [tools/metal.mk:114: metal-final-checks] Error 2

So neither that equivalence nor the netlist run of release 1.2's bench after
it had run there. Commit c3c5983 synthesizes first. ``make signoff`` at
c3c5983 in the same build folder rebuilt no layout, ran every own check and
every sign-off run again, and exited 0 in 1 hour 37 minutes (1:36:55 wall
clock). That equivalence read EQUIVALENT, and release 1.2's bench on the ECO's
netlist failed as it must, on the revision alone:

.. code-block:: text

   expected: RELEASED BENCH REVISION MISMATCH: the chip sent revision 1 in word 2 and the CRC of the words as sent, release 1.2's bench expected revision 0

The final DEFs of releases 1.1 to 1.4 have the checksums of their clean runs
(``make release-defs-check``, now with the grade's DEF), so nothing that
release 1.5 added reached their layouts. The base's and the ECO's final DEFs
are byte for byte those of the working build that the run records describe.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
   * - ``zsr_chip`` (release 1.1)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsr_chip_eco`` (release 1.2)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsr_chip_r13`` (release 1.3)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsr_chip_150`` (release 1.4)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsr_chip_spare`` (release 1.5's base)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``zsr_chip_metal`` (release 1.5 at 150 MHz)
     - SIGNOFF OPEN, ``goals`` (the tool row)
     - SIGNOFF FAIL, ``goals`` (a release run takes no open item)
   * - ``zsr_chip_metal_137`` (release 1.5 at 137 MHz)
     - SIGNOFF OPEN, ``goals`` (the tool row)
     - SIGNOFF FAIL, ``goals`` (a release run takes no open item)

The open item of both ECO configurations is the command's count of one cell
added and one removed, where none is: the two instances that have no
connected pin (run record "Spare cells and the metal-only ECO", section
Sign-off of the ECO). ``make metal-cells`` stands in and reads 0 added,
0 removed, 0 resized and 0 moved over all 101,648 instances.

Sign-off runs
-------------

The three runs of release 1.5 in the second ``make signoff`` (check, status,
items passed, seconds), with the kit's extra DRC rules:

.. code-block:: text

   zsr_chip_spare        rebuilt 2/2, equiv 6/6 (195 s), slack 63/63, electrical 28/28, ir 2/2, lvs 23/23,
                         gatesim 24/24, drc 3/3 (1664 s), goals 2/2, record 22/22
   figures: synth_cells=12248 power_mw=24.975 period_ns=6.666 setup_slack_ns=0.112795 hold_slack_ns=0.039446
   SIGNOFF PASS zsr_chip_spare: 31 passed; not applicable: frozen, levels, faults

   zsr_chip_metal        rebuilt 20/20, frozen 6/6, equiv 6/6, slack 63/63, electrical 28/28, ir 2/2, lvs 23/23,
                         gatesim 24/24, drc 3/3 (1554 s), goals 5/7 (open), record 22/22
   figures: synth_cells=12255 power_mw=24.992 period_ns=6.666 setup_slack_ns=0.112138 hold_slack_ns=0.039483
   OPEN  goals        5 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: counts 1 cell added and 1 removed where the ECO adds and removes none. ...]
           fail cells_removed: 1 (at most 0) [open: tool: the same count as cells_added, ...]
   SIGNOFF OPEN zsr_chip_metal (not signed off): 31 passed; open: goals; not applicable: levels, faults

   zsr_chip_metal_137    rebuilt 6/6, frozen 6/6, equiv 6/6, slack 63/63, electrical 28/28, ir 2/2, lvs 23/23,
                         gatesim 24/24, drc 3/3 (1694 s), goals 5/7 (open), record 22/22
   figures: synth_cells=12255 power_mw=23.952 period_ns=7.299 setup_slack_ns=0.112138 hold_slack_ns=0.039483
   SIGNOFF OPEN zsr_chip_metal_137 (not signed off): 31 passed; open: goals; not applicable: levels, faults

The log marks each line that a check's own test expects to fail with
``expected:``, 25 lines in the second run. The figures of every mode and
corner, the own checks and the hand-off are in the README's section on
release 1.5 and in run record "Spare cells and the metal-only ECO"; the
base's and the ECO's layouts of the clean run are those of the working build
to the byte, so their figures are the same.

Not run: no power-up order of ``VDD`` and ``IOVDD``, as for the earlier
releases. The restart runs stand as an extra bench in the ECO's
configurations, which a release run does not count; the ECO's own netlist
bench runs all twenty runs on the final netlist.
