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
