Timing ECO of release 1.3
=========================

Release 1.3 signs off release 1.2's chip with the standard cells timed on the
kit's cell Liberty (revision 0.1.4) in place of the flow platform's copy
(0.1.3), brings the flow's reports and the hand-off views into line with what
is physical, and removes one surplus hold cell from the ``host_ready`` path by
an ECO on release 1.2's final database (specification "Release 1.3: the kit's
cell Liberty and the timing ECO"). Figures are from the working build of commit
8be7924, whose release 1.2 layout is byte for byte that of the release 1.2 run
(the final DEF has the same checksum).

Baseline on the kit's Liberty
-----------------------------

Before any fix, the release 1.3 configuration ran once on release 1.2's layout
(``signoff run signoff/zsr_chip_r13.toml -D layout=eco``, run ``r13_base``),
with the kit's Liberty and without the bond pad load, which was added to its
modes after this run. Every check passed except two that cannot pass on an
unchanged layout: ``frozen`` (its start is the judged layout itself) and
``record`` (no figures of the configuration yet).

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 159 s
   PASS  slack        63 of 63 items passed, 159 s
   PASS  power        4 of 4 items passed, 318 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  lvs          23 of 23 items passed, 652 s
   ERROR frozen       0 of 1 items passed, 67 s
           error run: frozen.start is the final layout itself
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL zsr_chip_r13 (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

What moved against release 1.2's own sign-off run on the same layout
(``scripts/compare_runs.py``); no electrical item changed:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (0.1.3)
     - Kit's Liberty (0.1.4)
     - Change
   * - Setup, func, slow
     - +0.518 (host_ready bound)
     - +0.397 (``select_page[10]`` to ``group_end``)
     - -0.120
   * - Setup, capture and shift, slow (out_data[11])
     - +0.408
     - +0.358
     - -0.050
   * - Setup, func, typical / fast
     - +2.161 / +3.106
     - +2.157 / +3.103
     - -0.003 / -0.002
   * - Setup, capture, typical / fast
     - +3.222 / +4.042
     - +3.165 / +4.011
     - -0.057 / -0.031
   * - Hold, capture and shift, fast
     - +0.108 (link reset synchronizer)
     - +0.088 (``words[0][23]`` to ``in_word[23]``)
     - -0.020
   * - Hold, func, fast / slow
     - +0.108 / +0.323
     - +0.107 / +0.322
     - -0.001 / -0.001
   * - Output hold, func, fast (out_data[13])
     - +0.517
     - +0.479
     - -0.038
   * - Recovery, capture, slow (rst_n)
     - +3.773
     - +3.696
     - -0.077
   * - Power, workload at slow
     - 23.16 mW (clock cells 2.84)
     - 23.23 mW (clock cells 2.88)
     - +0.06 mW
   * - IR drop, VDD / VSS
     - 0.1165% / 0.1095%
     - 0.1173% / 0.1102%
     - +0.0008 / +0.0007
   * - Clock slew, worst
     - 56.2 ps
     - 57.7 ps
     - +1.6 ps

A second timing run (``r13_padload_timing``) added ``sdc/pad_load.sdc`` to the
modes: worst setup moves to +0.294 ns at the output ports in capture and shift
at slow, and nothing else crosses zero.

The ECO
-------

Release 1.2's layout in release 1.3's view (the flow's sessions with the kit's
Liberty, the LEF's cut resistances, the corner's RC and the bond pad load)
misses nowhere:

.. code-block:: text

   release 1.2 in release 1.3's view, func slow: setup_wns 0.000 setup_tns 0.000 hold_wns 0.000 hold_tns 0.000
   release 1.2 in release 1.3's view, capture fast: setup_wns 0.000 setup_tns 0.000 hold_wns 0.000 hold_tns 0.000
   (and so in the other four)

The ``host_ready`` path still carries six hold cells, 3.21 ns at slow and
1.14 ns at fast, which the clock tree stage added in its two-corner session
(run record "Three timings on the same paths"). The edit step balances the
two margins:

.. code-block:: text

   host_ready: bound slack 0.446683 ns at slow, hold slack 0.983538 ns at fast, 6 hold cells
   host_ready: 1 cells to remove, bound slack then 0.7676209999999999 ns, hold slack 0.872163 ns

Each ``sg13g2_dlygate4sd3_1`` (0.62 to 0.73 ns at slow, 0.23 to 0.25 ns at
fast) would have put hold below the bound, so only the
``sg13g2_dlygate4sd2_1`` ``hold10674`` goes. The apply step took one net's
wire up, held the other 19,301 signal nets, and routed with no rule violation
or antenna. No repair round was needed.

.. list-table:: Goals, set from the edit list before the first sign-off run
   :header-rows: 1

   * - Figure
     - Goal
     - Sign-off ``goals``
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - at most 1
     - 1
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 2
     - 2

The ``frozen`` check kept ports, pins, pin order, outline, logic, clock tree
and placement (the removed cell excepted): 8 of 8 items. Sign-off reads the
bound at +0.774 ns (+0.513 before) and the hold of the path at fast at
+0.874 ns (+0.991), within 6 ps of the prediction.

Three timings
-------------

Worst slack in ns. Sign-off is the configuration of each release (release 1.2
on the platform's cell Liberty, release 1.3 on the kit's with the bond pad
load). The flow is its final reports (release 1.2: ``flow/report.tcl``, figures
of the run record "Pad nets' load"; release 1.3: ``make r13-timing``). Flat is
``scripts/flat_timing.tcl`` on the final database and the hand-off SPEF of the
corner's RC (release 1.2: the platform's cell Liberty and the 1.62 pF pad
nets, as its views were written; release 1.3: its own views' conventions).
``make r13-timing-check`` fails on a negative figure of release 1.3's reports
or flat timing, and ``make r13-timing-check-test`` shows it failing on release
1.2's flat timing. The
spread is the largest less the smallest of the three.

.. list-table:: Setup
   :header-rows: 1

   * - Mode, corner
     - 1.2 sign-off
     - 1.2 flow
     - 1.2 flat
     - 1.2 spread
     - 1.3 sign-off
     - 1.3 flow
     - 1.3 flat
     - 1.3 spread
   * - func, slow
     - +0.518
     - -0.012
     - -0.103
     - 0.621
     - +0.397
     - +0.320
     - +0.320
     - 0.077
   * - func, fast
     - +3.106
     - +2.849
     - +2.894
     - 0.257
     - +3.212
     - +3.209
     - +3.195
     - 0.017
   * - capture, slow
     - +0.408
     - -0.159
     - -0.259
     - 0.667
     - +0.294
     - +0.302
     - +0.289
     - 0.013
   * - capture, fast
     - +4.042
     - +3.900
     - +3.972
     - 0.142
     - +4.006
     - +3.990
     - +3.996
     - 0.016
   * - shift, slow
     - +0.408
     - -0.159
     - -0.259
     - 0.667
     - +0.294
     - +0.302
     - +0.289
     - 0.013
   * - shift, fast
     - +4.042
     - +3.900
     - +3.972
     - 0.142
     - +4.006
     - +3.990
     - +3.996
     - 0.016

.. list-table:: Hold
   :header-rows: 1

   * - Mode, corner
     - 1.2 sign-off
     - 1.2 flow
     - 1.2 flat
     - 1.2 spread
     - 1.3 sign-off
     - 1.3 flow
     - 1.3 flat
     - 1.3 spread
   * - func, slow
     - +0.323
     - +0.310
     - +0.325
     - 0.015
     - +0.322
     - +0.323
     - +0.323
     - 0.001
   * - func, fast
     - +0.108
     - +0.108
     - +0.109
     - 0.001
     - +0.107
     - +0.108
     - +0.108
     - 0.001
   * - capture, slow
     - +0.323
     - +0.310
     - +0.325
     - 0.015
     - +0.322
     - +0.323
     - +0.323
     - 0.001
   * - capture, fast
     - +0.108
     - +0.108
     - +0.109
     - 0.001
     - +0.088
     - +0.092
     - +0.092
     - 0.004
   * - shift, slow
     - +0.323
     - +0.322
     - +0.325
     - 0.003
     - +0.322
     - +0.323
     - +0.323
     - 0.001
   * - shift, fast
     - +0.108
     - +0.108
     - +0.109
     - 0.001
     - +0.088
     - +0.092
     - +0.092
     - 0.004

No timing of release 1.3 has a negative slack or a missed bound, and the
three now agree within 77 ps, where release 1.2's disagreed by up to 667 ps
and on the sign. The 77 ps left at func slow is the extractor and timer term
on the ``group_end`` path, which models nothing physical and stays in the
margins.

Own checks on release 1.3's layout
----------------------------------

``make r13-final-checks``:

.. code-block:: text

   PASS func VDD: 0.146 % (1.582 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS func VSS: 0.138 % (1.486 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VDD: 0.123 % (1.327 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS shift VSS: 0.117 % (1.267 mV) at 1.25 times the power (limit 2.0 % at 1.25 times)
   PASS standard-cell power between frames 1.1353 mW, full load 8.2262 mW, ratio 13.80 % (limit 15 %)
   PASS hold buffers in final.odb: 462 cells, 4684.8 um2 of 337545.5 um2 standard-cell area, 1.39 % (limit 8 %)
   scan group check: all passed
   scan shift passed: 16 chains, 948 test_clk edges
   TM2.bR check passed
   floorplan check: all passed
   16 of 16 compares are 'at or above' on all 16777216 inputs
   Verdict: EQUIVALENT (exit 0)

The sign-off ``gatesim`` check runs release 1.2's bench on release 1.3's
netlist and passes (24 of 24), and ``equiv`` and ``rtl`` pass against the
patched RTL.

Not run
-------

- The clock tree stage's two-corner hold repair, the cause of the surplus
  padding, is unchanged in the flow. Releases 1.1 and 1.2 rebuild with it, and
  release 1.3 corrects its one costly result by the ECO. Other inputs padded
  in the same session (``rst_n``, the link lanes in capture and shift) were
  not trimmed, since none is near a bound.
- The flow's own stages before the ECO still time at nominal RC with the
  database's cut resistances. Only release 1.3's reports and ECO use its view.
