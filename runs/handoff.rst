Hand-off views
==============

The hand-off views were rebuilt from the signed-off layout of commit febe48c
(``final.odb``, ``final.def`` and ``final.v`` of that build, with its power
analysis) by ``make handoff``: the GDS with seal ring and fill, the final
netlist, the scan description from ``final.odb``, the IR maps of func and
shift mode for VDD and VSS, the LEF, the Liberty views at slow, typical and
fast, the SPEF and the SDC of func, capture and shift. The small views are kept
in ``handoff/`` (``make handoff-update``), and sign-off compares them with each
rebuild.

One corner a session
--------------------

Each Liberty view is written in a session that names its own corner alone,
reads only that corner's cell, pad and SRAM Liberty, and extracts with the one
model of the platform's rules. The SPEF session reads the slow Liberty only,
which the extraction does not use. To see what the rule guards against, we
wrote the fast view once more in a session with slow and fast loaded. Its
clock-to-output arcs came out equal to the single-corner view, but its minimum
periods took the slow corner's figures:

.. list-table:: Minimum period in the Liberty views (ns)
   :header-rows: 1

   * - Clock pin
     - slow
     - typical
     - fast
     - fast, slow corner also loaded
   * - ``core_clk``
     - 6.522
     - 4.238
     - 2.857
     - 6.522
   * - ``link_clk``
     - 4.595
     - 2.982
     - 2.065
     - 4.595

The committed views come from the single-corner sessions. The clock-to-output
of ``out_data`` against ``out_clk`` falls from slow to fast in the three views
(3.09 to 3.40 ns, 1.95 to 2.15 ns and 1.34 to 1.48 ns late), and each agrees
with the flat timing of its own corner (below).

Deterministic views
-------------------

The layout tool starts every file it writes with a stamp line that names it.
``flow/handoff.tcl`` now replaces that line with one that names the script,
the view and ``final.odb``, ``flow/scan_chains.tcl`` names the database by
file name instead of its path, and ``scripts/ir_map.py`` writes its name and
the DEF's into the table's first line and into the PNG's ``Software`` and
``Title`` text chunks. It also reads the die size from the DEF, where it had
2525.04 um written in. Two builds of the seventeen small views from scratch
were equal byte for byte, and each body equals the view of the signed-off
build. A rerun of the workload simulation and of the func power analysis gave
the same activity and the same voltage files.

``signoff run signoff/zsr_chip.toml --only rebuilt --out build/signoff/rebuilt -D build=build``
on these views:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s
   SIGNOFF PARTIAL zsr_chip (not signed off): 1 passed; not run: ...

With ``set_output_delay 6.5`` turned into 6.4 in the committed func SDC and the
first row of ``out_clk``'s rise table in the fast view raised by 2%:

.. code-block:: text

   FAIL  rebuilt      15 of 17 items passed, 0 s
         fail handoff/zsr_chip_fast.lib: 1 entries differ from build/handoff/zsr_chip_fast.lib:
              zsr_chip/out_clk/timing/cell_rise/values (2.57546 against 2.52496)
         fail handoff/zsr_chip_func.sdc: differs from build/handoff/zsr_chip_func.sdc

Liberty read-back
-----------------

``make handoff-readback`` reads each Liberty view and the LEF in OpenROAD as
the only cell of a board netlist, with the func constraints (port delays, the
board's driver and 10 pF load, derates), and times every port. It then times
the same ports flat on ``final.odb`` with the layout's extraction at the same
corner. Ports timed against a clock must keep the sign of their setup and hold
slack, the clock-to-output against ``out_clk`` must agree within 15 ps, the
flat session must agree with the ``out_clk`` tables of
``final_timing_func_*.rpt``, and the port paths in the sign-off command's func
reports must have the same sign as in the Liberty. All three corners pass.

.. list-table:: Worst port slack in func mode (ns): Liberty, flat, sign-off
   :header-rows: 1

   * - Corner
     - Input setup (``link_frame``)
     - Input hold (``link_data[22]``)
     - Output setup (``out_data[8]``)
     - Output hold (``out_data[11]``)
   * - slow
     - 3.531, 3.553, 3.705
     - 0.971, 0.971, not listed
     - 4.505, 4.651, 4.792
     - 0.919, 1.067, 1.089
   * - typical
     - 4.366, 4.385, 4.504
     - 0.956, 0.957, not listed
     - 5.737, 5.831, 5.897
     - 0.364, 0.457, 0.501
   * - fast
     - 4.818, 4.835, not listed
     - 0.965, 0.965, not listed
     - 6.392, 6.458, 6.488
     - 0.107, 0.173, 0.220

The sign-off reports list the five worst paths of each group, so input hold
and the fast input setup are not in them. Every slack is positive in all three
timings. The outputs read 66 to 146 ps worse in the Liberty than flat because
the flat timing credits the clock tree that launch and capture share (0.189 ns
of reconvergence pessimism at slow), while the black box shares only the
``core_clk`` port (0.052 ns). The inputs read 17 to 21 ps worse for setup.

.. list-table:: Clock-to-output of out_data against out_clk, Liberty less flat, over the 17 outputs (ps)
   :header-rows: 1

   * - Corner
     - Late (setup)
     - Early (hold)
   * - slow
     - +8.4 to +8.7
     - -10.1 to -8.7
   * - typical
     - +1.8 to +2.1
     - -2.5 to -1.3
   * - fast
     - +1.4 to +1.8
     - -1.6 to -1.2

At slow the Liberty is pessimistic by about 9 ps both ways. For setup it puts
the data 6.8 ps later and the early ``out_clk`` 1.8 ps earlier than the flat
timing, for hold the early data 2.9 ps earlier and the late ``out_clk`` 7.0 ps
later. Of the late figures, 4 ps is the board's driver on ``core_clk`` (0.434 ns
in the Liberty session, 0.430 ns flat), which drives the Liberty's 1.86 pF pin
where the flat timing has the extracted net. Read in the layout tool instead of
OpenROAD, the slow view gave the same arrivals to 0.1 ps. The 15 ps limit was
set after this run, with the slow figure in view.

``make handoff-readback-test`` puts the slow view in for the fast one:

.. code-block:: text

   FAIL fast out_data[0] setup: clock-to-output against out_clk 3.1567 ns in the Liberty, 1.3946 ns flat
   FAIL fast out_data[0] hold: clock-to-output against out_clk 1.0322 ns in the Liberty, 0.1713 ns flat
   readback tests: 1 passed, 0 failed

All slacks keep their sign with the slow view in place, so the sign alone
would not have caught it.

Against the sign-off timing
---------------------------

The sign-off command's flat timing puts ``out_data`` earlier against
``out_clk`` than the Liberty does, by 213 to 225 ps at slow, 113 to 121 ps at
typical and 65 to 71 ps at fast for setup, and later by 82 to 117 ps for hold,
so the models are pessimistic for the host on both sides. We traced
``out_data[8]`` at slow, also in a flat OpenROAD session on the hand-off
netlist and SPEF:

.. list-table:: out_data[8] at slow, setup (ns from the clock edge)
   :header-rows: 1

   * - Timing
     - Data at the pin
     - out_clk at the pin
     - Clock-to-output
   * - Liberty, in OpenROAD
     - 11.233
     - 7.838
     - 3.395
   * - flat, in the layout tool
     - 11.226
     - 7.840
     - 3.386
   * - flat, in OpenROAD on the hand-off SPEF
     - 11.068
     - 7.695
     - 3.373
   * - the same without the pad nets
     - 10.554
     - 7.230
     - 3.324
   * - sign-off
     - 10.630
     - 7.448
     - 3.182

The layout's extraction gives each pad net (port, pad cell pin and bond pad)
1.62 pF, which the Liberty keeps in its pins and output tables, while the
sign-off extraction leaves these nets out (``core_clk`` sees 0.24 pF there,
the pad pin alone). That moves both arrivals by about half a nanosecond but
their difference by only 49 ps. We put the rest down to the RC corner: sign-off extracts
the slow corner with maximum RC, the layout flow and so the Liberty with the
nominal rules. Along the path, sign-off's ``out_clk`` comes 218 ps later, most
of it in the tree to the divider (115 ps) and the two inverters and the pad
after it (102 ps), while its data comes 76 ps later. The fast corner, with
minimum RC in sign-off, moves the other way. The two flat sessions on the
layout's extraction differ by 0.16 ns in the arrivals, mostly on the pad nets,
and by 13 ps in their difference.

Open
----

- ``host_ready``, ``rst_n`` and ``link_hold`` are bounded only by
  ``set_max_delay -ignore_clock_latency``. The Liberty counts their arcs from
  the clock pin, so the read-back lists them and does not judge them. At slow
  ``link_hold`` reads -0.725 ns in the Liberty and +1.437 ns flat (sign-off
  +1.725 ns): the tree's latency comes on top of the bound.
- The layout's own flat report misses the ``host_ready`` bound at slow
  (-0.228 ns), where the sign-off command passes it (+0.206 ns). The pad net's
  1.85 pF slows the board driver's edge into the pad (0.35 ns against
  0.04 ns).
- The layout's final timing reports in the signed-off build were from an
  earlier ``final.odb`` (19,290 nets extracted, against 19,357), since
  ``make signoff`` does not remake them. ``make handoff-readback`` depends on
  them, and they were remade for this run.
- The Liberty views are written with the layout's nominal extraction at every
  corner, where sign-off takes maximum RC at slow and minimum at fast.
- The capture and shift modes have SDC views but no Liberty view, and are not
  read back. The GDS, netlist and SPEF are not committed, and sign-off does not
  compare them with a rebuild.

On the layout of release 1.0
----------------------------

The read-back ran again in the release build (commit e6eba70) on the
one-tier floorplan, and passed at all three corners:

.. code-block:: text

   slow: clock-to-output against out_clk, late: Liberty 3.9553 to 4.6089 ns, Liberty less flat +5.0 to +7.0 ps over 17 outputs (limit 15 ps)
   slow: clock-to-output against out_clk, early: Liberty 1.7759 to 2.3970 ns, Liberty less flat -8.3 to -6.9 ps over 17 outputs (limit 15 ps)
   typical: late +2.5 to +2.6 ps, early -3.5 to -3.1 ps
   fast: late +2.2 to +2.4 ps, early -2.4 to -2.3 ps
   bound only, not judged: host_ready setup Liberty +2.1144 ns, flat -0.0123 ns (slow)
   bound only, not judged: link_hold setup Liberty -0.9525 ns, flat +1.4896 ns (slow)
   PASS slow, PASS typical, PASS fast

Every judged port slack has the same sign in the Liberty and in the flat
timing. The Liberty reads the outputs 78 to 175 ps worse than the flat
timing at slow, for the reconvergence credit that a black box cannot take.
The layout's own flat timing misses the ``host_ready`` bound at slow by
12 ps, where the sign-off command passes it with +0.518 ns; the difference is
the 1.85 pF that the flow's extraction puts on the pad net and the sign-off
extraction leaves out.

Liberty and SPEF at their RC corners
------------------------------------

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC, while the Liberty views were all written on the layout's nominal
extraction and a single nominal SPEF was handed off. In the release 1.0
sign-off run the three parasitics files of the timing check are one
extraction with the platform's nominal rules. Their bodies are equal, and
only the capacitance unit differs (``*C_UNIT 1.12 PF`` at slow,
``*C_UNIT 1 PF`` at typical, ``*C_UNIT 0.88 PF`` at fast), so maximum RC
there means every capacitance, coupling included, times 1.12 with the
resistance left nominal.

``flow/handoff.tcl`` now writes the hand-off SPEF in the same way, as
``zsr_chip_max.spef``, ``zsr_chip_nom.spef`` and ``zsr_chip_min.spef`` from
one extraction each, with only the unit line changed. Each Liberty view reads
the SPEF of its corner's RC in a session of its own corner, in place of
extracting. The read-back's flat session reads the same SPEF, so the Liberty
is still compared with the flat timing of the same parasitics. The layout's
own reports stay at nominal RC, so a second flat session on
``zsr_chip_nom.spef`` is held against them. We checked that the timer takes
the unit: the flat ``core_clk`` net at slow went from 1.864 pF to 2.058 pF
(pin loads are not scaled), and reading the nominal SPEF gave the same
arrivals as the extraction handed to the timer directly.

Commands, in a build whose final layout is byte for byte that of the
release 1.0 run:

.. code-block:: text

   make handoff
   make handoff-readback
   make handoff-readback-test
   make handoff-update
   signoff run signoff/zsr_chip.toml -D build=build --only rebuilt --out build/signoff/rc_rebuilt -j 4

Read-back
~~~~~~~~~

All three corners pass. Each corner has 84 port slacks timed against a clock
(25 inputs and 17 outputs, setup and hold), and every one of them is positive
in the Liberty and in the flat timing, before and after.

.. list-table:: Liberty views, func mode, before (nominal RC) and after (the corner's RC)
   :header-rows: 1

   * - Figure
     - slow, before
     - slow, after
     - typical
     - fast, before
     - fast, after
   * - Clock-to-output against ``out_clk``, late (ns)
     - 3.955 to 4.609
     - 4.010 to 4.657
     - 2.472 to 2.901
     - 1.652 to 1.973
     - 1.617 to 1.955
   * - The same, early (ns)
     - 1.776 to 2.397
     - 1.816 to 2.405
     - 0.889 to 1.289
     - 0.457 to 0.734
     - 0.441 to 0.733
   * - Liberty less flat, late (ps)
     - +5.0 to +7.0
     - +4.8 to +7.1
     - +2.5 to +2.6
     - +2.2 to +2.4
     - +2.3 to +2.4
   * - Liberty less flat, early (ps)
     - -8.3 to -6.9
     - -8.6 to -7.0
     - -3.5 to -3.1
     - -2.4 to -2.3
     - -2.3 to -2.2
   * - Liberty less sign-off, late (ps)
     - +129.8 to +155.9
     - +171.7 to +203.9
     - +117.5 to +133.5
     - +96.0 to +112.4
     - +86.4 to +94.7
   * - Liberty less sign-off, early (ps)
     - -201.9 to -156.1
     - -168.4 to -143.4
     - -113.8 to -91.1
     - -42.2 to -37.8
     - -59.2 to -52.2
   * - Worst output setup slack (ns)
     - +3.291
     - +3.247
     - +4.981
     - +5.899
     - +5.915
   * - Worst output hold slack (ns)
     - +1.778
     - +1.821
     - +0.873
     - +0.431
     - +0.413
   * - ``core_clk`` minimum period (ns)
     - 6.537
     - 6.766
     - 4.231
     - 2.874
     - 2.820

The sign-off figures are the five outputs of each side that the release run's
reports list. The typical view times as before. In the flat timing the corner's
RC moves the clock-to-output of the 17 outputs by +15.3 to +107.2 ps late and
-10.7 to +55.7 ps early at slow, and by -40.2 to -7.2 ps late and -20.3 to
+7.4 ps early at fast. The read-back prints these lines:

.. code-block:: text

   slow: flat clock-to-output against out_clk, late: max RC less nominal +15.3 to +107.2 ps over 17 outputs
   slow: clock-to-output against out_clk, late: Liberty less flat +4.8 to +7.1 ps over 17 outputs (limit 15 ps)
   slow: clock-to-output against out_clk, late: Liberty less sign-off +171.7 to +203.9 ps over 5 outputs in the sign-off reports, not judged
   slow: bound only, not judged: host_ready setup Liberty +2.0786 ns, flat -0.1077 ns
   PASS slow, PASS typical, PASS fast

So the views now agree with the flat timing of their own RC corner as
closely as before, but they do not agree with sign-off's clock-to-output at
any corner. At slow the worst late gap grew by 48 ps and the worst early one
shrank by 34 ps. At fast the worst late gap shrank by 18 ps and the worst
early one grew by 17 ps. The read-back shows the gap and does not judge it.

Where the gap to sign-off comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We split the gap in OpenROAD sessions on the release run's own sign-off
database and func constraints, one session for each step, changing one thing
at a time: the sign-off run's SPEF of the corner, the same with the kit's
cell Liberty in place of the flow platform's copy that sign-off reads, then
the hand-off SPEF of the corner without the 51 pad nets, then with them. The
last two rows are the read-back's own flat session and Liberty view.

.. list-table:: Clock-to-output of out_data against out_clk, layout of release 1.0 (ns)
   :header-rows: 1

   * - Timing
     - slow, ``out_data[0]`` late
     - slow, ``out_data[13]`` early
     - fast, ``out_data[0]`` late
     - fast, ``out_data[13]`` early
   * - sign-off
     - 4.4530
     - 1.9654
     - 1.8604
     - 0.4991
   * - kit's cell Liberty
     - 4.5647
     - 1.8702
     - 1.9239
     - 0.4430
   * - hand-off SPEF, pad nets left out
     - 4.5870
     - 1.9031
     - 1.9283
     - 0.4717
   * - hand-off SPEF
     - 4.6592
     - 1.8177
     - 1.9553
     - 0.4406
   * - flat, layout tool
     - 4.6499
     - 1.8298
     - 1.9528
     - 0.4434
   * - Liberty view
     - 4.6569
     - 1.8212
     - 1.9551
     - 0.4411

The cell Liberty is the largest step (+112 ps and -95 ps at slow). The kit's
revision of ``sg13g2_stdcell`` (0.1.4) gives each input pin a capacitance
range where the platform's older copy (0.1.3) gives one value, and late paths
take the top of the range, early paths the bottom. With the range lines taken
out of a copy of the kit's slow file, the session gave sign-off's figures
exactly (4.4530 and 1.9654 ns), so the whole step is the ranges. The pad nets
come next (+72 ps and -85 ps). The two extractions differ by 4 to 33 ps, and
the layout tool and OpenROAD by 3 to 12 ps on the same SPEF.

The 218 ps of ``out_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~

Section "Against the sign-off timing" put most of the 218 ps by which
sign-off's ``out_clk`` arrives later than the flat OpenROAD session on the
hand-off SPEF without pad nets down to the RC corner. We took the same steps
back on the signed-off layout of commit febe48c, where that figure was
measured, and on the release layout (slow corner, ``out_clk`` at the pin as
``out_data[8]``'s setup captures it):

.. list-table:: out_clk at the pin at slow, setup capture (ns from the clock edge)
   :header-rows: 1

   * - Timing
     - febe48c
     - release 1.0
   * - sign-off (maximum RC)
     - 7.4479
     - 6.9546
   * - sign-off's extraction at nominal RC
     - 7.3127
     - 6.8855
   * - the same with the kit's cell Liberty
     - 7.2685
     - 6.8376
   * - hand-off SPEF at nominal RC, pad nets left out
     - 7.2301
     - 6.7906

On febe48c the first and last rows give the section's 7.448 and 7.230 ns
again. There the RC corner is 135 of the 218 ps (62%), the cell Liberty 44 ps
and the extraction 38 ps, so the claim holds for the arrival. It does not
hold for the clock-to-output, which is what a board times: the data arrives
89 ps later with it, and of the 142 ps by which sign-off's clock-to-output of
``out_data[8]`` was shorter (3.1816 against 3.3235 ns), the RC corner gives
46 ps and the cell Liberty 95 ps. On the release layout the RC corner gives
69 of 164 ps (42%), and it lengthens sign-off's clock-to-output of
``out_data[0]`` by 39 ps instead. This is why the late gap grew at slow once
the Liberty was moved to maximum RC.

Checks
~~~~~~

``make handoff-readback-test`` now also puts the nominal flat session in for
the fast one:

.. code-block:: text

   FAIL fast out_data[0] setup: clock-to-output against out_clk 4.6269 ns in the Liberty, 1.9528 ns flat
   FAIL fast flat_fast.tsv is timed on zsr_chip_nom.spef, not on zsr_chip_min.spef
   readback tests: 2 passed, 0 failed

The names of the Liberty views did not change, so the ``rebuilt`` entries
stay. On the refreshed views:

.. code-block:: text

   PASS  rebuilt      17 of 17 items passed, 0 s

A second build of the three SPEFs and Liberty views from scratch was equal
byte for byte.

Sign-off's cell Liberty
~~~~~~~~~~~~~~~~~~~~~~~

The views exist so that integration times the pins as sign-off did, so they
now take the cell Liberty that sign-off reads, the platform's copy, while the
flow keeps the kit's revision for closure (its ranges make it the more
pessimistic of the two). The flat session that the views are held to takes
the same copy. The nominal flat session stays on the kit's file, since it is
held to the layout's own reports. Read-back on the release layout after the
change (``make handoff handoff-readback``, commit 6e33817):

.. list-table:: Liberty less sign-off, clock-to-output of out_data against out_clk (ps)
   :header-rows: 1

   * - Corner
     - Late, kit's cells
     - Late, sign-off's cells
     - Early, kit's cells
     - Early, sign-off's cells
   * - slow (maximum RC)
     - +171.7 to +203.9
     - +80.0 to +95.1
     - -168.4 to -143.4
     - -63.4 to -50.2
   * - typical (nominal RC)
     - +117.5 to +133.5
     - +51.8 to +56.2
     - -113.8 to -91.1
     - -39.2 to -22.4
   * - fast (minimum RC)
     - +86.4 to +94.7
     - +36.0 to +39.8
     - -59.2 to -52.2
     - -8.7 to -3.0

The views still agree with the flat timing within 7.1 ps at slow and 2.5 ps
at typical and fast, and every judged port slack keeps its sign at the three
corners. What remains of the gap to sign-off is the pad nets, which the views
time and sign-off's extraction leaves out (about 72 ps of it at slow, from the
split above), and the two extractors. It makes the views pessimistic on both
sides, longer late and shorter early, which is the safe direction for a
board. With the pad nets in, the flat session at slow and maximum RC also
reads the 5 ns bound from ``host_ready`` to its synchronizer as missed by
0.103 ns, where sign-off passes it by 0.518 ns. The bound only keeps that wire
short ahead of a synchronizer, and the read-back does not judge bounds. The
Liberty view reads the 7 ns bound to ``link_hold`` as -1.017 ns at slow, since
the model's arc carries the clock latency that the bound ignores, against
+1.467 ns flat.

Not run
~~~~~~~

- The split was made at slow and fast only, for two outputs each. The
  hold-side split on febe48c and the typical corner were not taken.
- The SPEFs were read only by the layout tool and OpenROAD.
- The views were not written without the pad nets, which would bring them to
  sign-off's figures but hide a real load from the board's timing.
- Capture and shift still have SDC views only (integration notes, section
  "Hand-off views").
