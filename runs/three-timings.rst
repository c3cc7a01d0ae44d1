Three timings on the same paths
===============================

Release 1.2's layout is timed in three places, and they disagree by up to
0.62 ns on the same path. The sign-off command times it with OpenROAD on its
own extraction. The flow's final report (``final_timing_MODE_CORNER.rpt``)
times it in the layout tool on the layout tool's extraction. The flat
read-back session (``scripts/port_timing.tcl``) times the ports in the layout
tool on the hand-off SPEF, which we wrote from release 1.2's final database
for this (``flow/handoff.tcl``, views ``spef_max``, ``spef_nom`` and
``spef_min``). We took the sign-off timing to each of the other two
in steps. Each step is a session that changes one input and times the same
paths again (``make timing-terms``, commit 084f250). The sign-off figures are
those of the release 1.3 configuration, which reads the kit's cell Liberty
(revision 0.1.4), run on release 1.2's layout with its timing group alone
(``build/signoff/r13_base_timing``). The release 1.2 sign-off run on the
platform's copy of the cell Liberty (revision 0.1.3) is
``build/signoff/release_eco``.

Each end of the chains gives back its own timing. The first session
gives the sign-off run's tables (out_data[1] +0.3791 ns, host_ready +0.5129 ns,
group_end +0.3974 ns, in_word[23] +0.0881 ns). The session that extracts in
place gives the flow's report (-0.159, -0.012, +0.59 and +0.12 ns at two
decimals). The last session gives the flat session's table (host_ready
-0.1031 ns). Its platform-Liberty twin gives release 1.2's sign-off
(host_ready +0.5176, group_end +0.5743 and out_data[11] +0.4080 ns against
+0.517569, +0.574341 and +0.407986 ns). The steps of a chain therefore add up
to the whole difference, and nothing is left unexplained. A step does depend
on the steps before it, though, and where that matters both figures are given.

How the three differ
--------------------

.. list-table:: Inputs of the three timings
   :header-rows: 1

   * - Input
     - Sign-off (release 1.3 configuration)
     - Flow's final report
     - Flat session
   * - Timer
     - OpenROAD
     - layout tool
     - layout tool
   * - Standard-cell Liberty
     - kit, 0.1.4
     - kit, 0.1.4
     - platform's copy, 0.1.3
   * - Pad and SRAM Liberty
     - kit
     - kit
     - kit
   * - Extractor (same rules file)
     - OpenROAD, on the exported DEF
     - layout tool, on ``final.odb``
     - layout tool, on ``final.odb`` (hand-off SPEF)
   * - Cut resistance (Via1 to Via4, TopVia1, TopVia2)
     - 20, 4.0, 2.2 ohm (technology LEF)
     - 2.0, 0.4, 0.22 ohm (database)
     - 2.0, 0.4, 0.22 ohm (database)
   * - RC corner, slow and fast
     - capacitance x1.12 and x0.88
     - nominal at both
     - x1.12 and x0.88
   * - Pad nets (port, pad pin, bond pad)
     - not extracted
     - 1.62 pF each
     - 1.62 pF each, times the corner
   * - Constraints
     - ``sdc/MODE.sdc``
     - ``sdc/MODE.sdc``
     - ``sdc/func.sdc``

Everything else is the same in all three. The SDC that our OpenROAD session
reads is equal line for line to the sign-off run's ``effective.sdc`` in all
three modes, so the uncertainty (0.25 ns setup, 0.05 ns hold), the 10 pF load,
the pad driving cell and the 5% early and late derates on cells and nets of
``sdc/board.sdc`` reach every timing. All three propagate the clocks and take
the reconvergence credit. The layout tool with the analysis type set to
``on_chip_variation``, as sign-off sets it, gives the same figures to 0.1 ps on
every path.

The chains take these steps in this order. The flow chain goes timer, RC
corner, extractor, cut resistance, pad nets. The flat chain goes timer,
extractor, cut resistance, pad nets (all at the corner's RC), cell Liberty. The
extractor step compares the two extractors with the same cut resistance, and
the cut resistance step then puts the database's values in.

Worst output in capture and shift at slow
-----------------------------------------

``out_data[1]`` from ``u_core/u_scanner/group_counters[102]`` through
``u_core/u_scan_out_mux_1`` is the flow's worst output. Shift gives the same
figures to 0.1 ps. The output delay counts from the tester's ``test_clk`` edge
at the pin, so no capture clock latency enters. The launch column is the
``test_clk`` arrival at the register's clock pin.

.. list-table:: out_data[1], capture, slow, setup (ns)
   :header-rows: 1

   * - Timing
     - Launch clock
     - Arrival
     - Required
     - Slack
   * - Sign-off, kit cells
     - 2.8432
     - 8.3709
     - 8.7500
     - +0.3791
   * - Sign-off, platform's cells (release 1.2)
     - 2.8129
     - 8.3008
     - 8.7500
     - +0.4492
   * - Flow's report
     - 3.1284
     - 8.9089
     - 8.7500
     - -0.1589
   * - Flat session's inputs
     - 3.1995
     - 8.9932
     - 8.7500
     - -0.2432

.. list-table:: Steps from sign-off, out_data[1] (slack, ns)
   :header-rows: 1

   * - Step
     - To the flow's report
     - To the flat session
   * - Timer
     - +0.0092
     - +0.0092
   * - RC corner
     - +0.0715
     - (kept)
   * - Extractor
     - -0.0176
     - -0.0197
   * - Cut resistance
     - +0.0742
     - +0.0767
   * - Pad nets
     - -0.6753
     - -0.7557
   * - Cell Liberty
     - (same)
     - +0.0672
   * - Total
     - -0.5380
     - -0.6223

The pad nets make the whole difference. ``test_clk`` arrives at its pad
0.37 ns later with the 1.62 pF net, and the output pad drives 11.62 pF where
sign-off gives it the 10 pF board load alone (report lines below).
``out_data[11]``, which sign-off lists first (+0.3578 ns), splits the same
way. Its flow total is -0.5157 ns (pad nets -0.6752, cut resistance +0.0782,
RC corner +0.0738), and its flat total is -0.6169 ns. The flat session itself
times func alone, so the flat row here is its inputs applied to capture.

host_ready into its synchronizer, func, slow
--------------------------------------------

The path is bounded by the 5 ns ``set_max_delay -ignore_clock_latency``, so
no clock enters.

.. list-table:: host_ready to u_core/u_host_ready_sync/stage, func, slow, setup (ns)
   :header-rows: 1

   * - Timing
     - Arrival
     - Required
     - Slack
   * - Sign-off, kit cells
     - 4.2964
     - 4.8092
     - +0.5129
   * - Sign-off, platform's cells (release 1.2)
     - 4.2925
     - 4.8100
     - +0.5176
   * - Flow's report
     - 4.8215
     - 4.8093
     - -0.0123
   * - Flat session
     - 4.9130
     - 4.8099
     - -0.1031

.. list-table:: Steps from sign-off, host_ready (slack, ns)
   :header-rows: 1

   * - Step
     - To the flow's report
     - To the flat session
   * - Timer
     - -0.0004
     - -0.0004
   * - RC corner
     - +0.0255
     - (kept)
   * - Extractor
     - -0.0120
     - -0.0134
   * - Cut resistance
     - +0.0093
     - +0.0102
   * - Pad nets
     - -0.5476
     - -0.6170
   * - Cell Liberty
     - (same)
     - +0.0046
   * - Total
     - -0.5252
     - -0.6160

Again the pad net is the whole difference. The board driver takes 0.35 ns
instead of 0.04 ns to charge it, its edge at the pad slows from 0.71 ns to
1.12 ns of slew, and the pad's input cell then takes 1.27 ns instead of
1.04 ns. Note that 3.22 ns of the 5 ns go to six delay cells (``hold10671`` to
``hold10872``). The hold repair of the clock tree stage put them there for
the tester's hold on ``host_ready`` in capture and shift, which
``read_flow_constraints`` adds to the layout's constraints. The
sign-off run reads that hold as met by 0.991 ns at fast and 1.081 ns at slow.
So the bound and the tester's hold trade against each other on this path.

Worst register-to-register path in func at slow
-----------------------------------------------

The +0.397 ns of the kit Liberty's sign-off is
``u_core/u_scanner/select_page[10]`` to ``u_core/u_scanner/group_end``. On
the platform's copy the same path reads +0.574 ns. The +0.518 ns of release
1.2's func slow setup is the ``host_ready`` bound above, which leads there.

.. list-table:: select_page[10] to group_end, func, slow, setup (ns)
   :header-rows: 1

   * - Timing
     - Launch clock
     - Arrival
     - Capture clock
     - CRPR
     - Required
     - Slack
   * - Sign-off, kit cells
     - 2.5758
     - 8.7300
     - 2.2573
     - 0.2187
     - 9.1274
     - +0.3974
   * - Sign-off, platform's cells (release 1.2)
     - 2.5485
     - 8.5508
     - 2.2870
     - 0.1849
     - 9.1251
     - +0.5743
   * - Flow's report
     - 2.8561
     - 8.8175
     - 2.5128
     - 0.2397
     - 9.4038
     - +0.5863
   * - Flat session's inputs
     - 2.9384
     - 8.9890
     - 2.6420
     - 0.2152
     - 9.5060
     - +0.5170

.. list-table:: Steps from sign-off, group_end (slack, ns)
   :header-rows: 1

   * - Step
     - To the flow's report
     - To the flat session
   * - Timer
     - -0.0182
     - -0.0182
   * - RC corner
     - +0.2438
     - (kept)
   * - Extractor
     - -0.0531
     - -0.0593
   * - Cut resistance
     - +0.0164
     - +0.0213
   * - Pad nets
     - 0
     - 0
   * - Cell Liberty
     - (same)
     - +0.1758
   * - Total
     - +0.1889
     - +0.1196

Here the flow is optimistic by 0.19 ns, mostly because it times the slow
corner at nominal RC. The pad net on ``core_clk`` moves launch (+0.39 ns) and
capture (+0.35 ns) together, and the reconvergence credit gives back the rest,
so it leaves the slack unchanged. The cell Liberty's pin capacitance ranges
cost this path 0.177 ns at sign-off. In the timer step, with the same
parasitics and Liberty, the layout tool gives 9 ps less reconvergence credit
and takes one arc 18 ps longer (``_2732_``, 0.153 ns in OpenROAD and 0.171 ns
in the layout tool), while its launch clock arrives 8 ps earlier.

Hold at fast
------------

``u_core/u_link_fifo/words[0][23]`` to ``u_core/u_page_writer/in_word[23]``
is the worst hold of the kit Liberty's sign-off in capture and shift (+0.088
ns). Release 1.2's +0.108 ns is ``u_core/u_link_reset_sync/stage`` to
``synced``, which reads +0.1072 ns in every timing here, since all of its steps
are under 1 ps.

.. list-table:: words[0][23] to in_word[23], capture, fast, hold (ns)
   :header-rows: 1

   * - Timing
     - Launch clock
     - Arrival
     - Capture clock
     - CRPR
     - Required
     - Slack
   * - Sign-off, kit cells
     - 0.9186
     - 1.2073
     - 1.2123
     - -0.0432
     - 1.1192
     - +0.0881
   * - Sign-off, platform's cells (release 1.2)
     - 0.9330
     - 1.2314
     - 1.1945
     - -0.0374
     - 1.1068
     - +0.1245
   * - Flow's report
     - 1.0866
     - 1.3821
     - 1.3687
     - -0.0598
     - 1.2589
     - +0.1232
   * - Flat session's inputs
     - 1.0606
     - 1.3598
     - 1.3076
     - -0.0522
     - 1.2052
     - +0.1546

.. list-table:: Steps from sign-off, in_word[23] hold (slack, ns)
   :header-rows: 1

   * - Step
     - To the flow's report
     - To the flat session
   * - Timer
     - +0.0016
     - +0.0016
   * - RC corner
     - +0.0003
     - (kept)
   * - Extractor
     - +0.0027
     - +0.0023
   * - Cut resistance
     - +0.0305
     - +0.0286
   * - Pad nets
     - 0
     - 0
   * - Cell Liberty
     - (same)
     - +0.0340
   * - Total
     - +0.0351
     - +0.0665

The flow reads this hold 35 ps better than sign-off, and 30 ps of that is the
cut resistance. The hold margin of the repair (0.1 ns) took it up, so that the
flow's +0.123 ns still leaves +0.088 ns at sign-off.

What each step is, and where it belongs
---------------------------------------

**Cell Liberty.** This is physical. Revision 0.1.4 gives each input pin the
range of capacitance that was characterized, where the platform's copy has
both ends of the range equal to the typical value. Late paths take the top of
the range and early paths the bottom. It moves group_end by 0.177 ns and the
fast hold by 0.036 ns. The release 1.3 sign-off and the flow hold it. The flat
session and the Liberty views take the platform's copy (``flow/signoff_libs.tcl``)
to match the sign-off of releases 1.0 to 1.2, so they must move to the kit's
revision together with the sign-off configuration.

**RC corner.** This is physical, the spread of wire capacitance. Sign-off and
the flat session scale the capacitance (x1.12 at slow, x0.88 at fast). The
flow's final report and its repair stages extract at nominal RC, which makes
them optimistic by 0.244 ns on group_end at slow. At fast the minimum RC moves
these holds by under 1 ps. The flow must time and repair each corner at that
corner's RC.

**Cut resistance.** This is physical. From placement on, the layout database
holds via resistances ten times below the technology LEF's (in the release
build, ``2_power.odb`` has 20 ohm for Via1 and ``3_place.odb`` 2.0 ohm), because the placement stage sources the
platform's RC settings and their ``set_layer_rc -via`` values end up in the
database's technology. Every later extraction of the flow uses them, including
the hand-off SPEF, and so the flat session and the Liberty views. Summed over
all nets, the flow's extraction has 0.99 MOhm of resistance, against 3.49 MOhm
with the LEF's values and 3.50 MOhm in sign-off's. The step makes the flow
optimistic by 74 ps on out_data[1], 30 ps on the fast hold and 16 ps on
group_end. The flow's report and the hand-off views must extract with the
LEF's cut resistances, as sign-off does and as ``scripts/extract_cuts.tcl``
does for this record.

**Extractor.** This is not physical. The two extractors read the same rules
and, with the same cut resistances, give the same resistance to within 0.3%.
The layout tool's total capacitance without the pad nets is 243.0 pF at
nominal, against 240.8 pF in sign-off's. The step is -53 ps on group_end,
-18 ps on out_data[1] and +3 ps on the fast hold. Sign-off's extraction is
the reference. The flow cannot take this step out short of extracting with
sign-off's extractor, so its repair margin has to cover it.

**Timer.** This is not physical. On the same SPEF and Liberty the two timers
differ by -18 to +9 ps (group_end and out_data[1]). The layout tool gives the
same figures on the DEF that sign-off reads as on ``final.odb``, so the
database plays no part in this step. It too belongs to the repair margin.

**Pad nets.** This step is left to the pad-net load task, but its size is
given here. Its verdict must also settle what we saw of the extraction itself.
With the database's cut resistances the layout tool gives each pad net
1.62 pF, whether handed to the timer directly or through a written SPEF. With
the LEF's cut resistances it still hands 1.62 pF to the timer directly, but
the SPEF that it writes gives the pad net 0.39 pF. In that SPEF the bond pad
hangs on a 60 ohm resistor with no capacitance, and the pad pin carries
0.15 pF where it carried 0.93 pF. Sign-off extracts no pad net at all, so the
pins' Liberty capacitance (0.19 to 0.24 pF) is all that the nets carry there.

.. list-table:: Pad-net step by extraction (slack, ns)
   :header-rows: 1

   * - Path
     - Flow (nominal, 1.62 pF)
     - Flat (x1.12 or x0.88)
     - Added to sign-off's SPEF (x1.12 or x0.88)
     - LEF cuts, written SPEF (0.39 pF)
   * - out_data[1], capture, slow
     - -0.6753
     - -0.7557
     - -0.7558
     - -0.1609
   * - out_data[1], capture, fast
     - -0.3199
     - -0.2819
     - -0.2820
     - -0.0759
   * - host_ready, func, slow
     - -0.5476
     - -0.6170
     - -0.6167
     - -0.1267
   * - group_end, func, slow
     - 0
     - 0
     - 0
     - 0
   * - in_word[23], capture, fast
     - 0
     - 0
     - 0
     - 0

**Clock latency, propagation and CRPR.** All three propagate every clock and
apply the reconvergence credit, so there is no step of their own. The launch
and capture arrivals move only with the steps above. Between registers the
clock pad's net moves both ends alike and cancels. For the outputs in capture
and shift the capture edge is the tester's, at the pin, so the delay of the
``test_clk`` pad counts in full.

**Constraints and derates.** All three read the same mode SDC, with the same
5% derates, uncertainty and board, so the step is zero. The derates cost the
same slack in OpenROAD and in the layout tool on the same SPEF (out_data[1]
0.3986 and 0.3981 ns, group_end 0.3695 and 0.3704 ns, in_word[23] 0.0886 and
0.0885 ns). The flat session reads ``sdc/func.sdc``
with the same board file. ``sdc/flow.sdc`` and the additions of
``read_flow_constraints`` reach only the repair stages, where they gave
``host_ready`` its delay cells.

**Repair margins.** ``place_setup_margin`` (0.05 ns) and ``hold_margin``
(0.1 ns) are targets of the repair in the flow's own view. They are not
physical and do not enter any reported slack. Today they have to cover the RC
corner and the cut resistance as well as the timer and the extractor. Once
the first two are in the flow's view, they need to cover only the last two,
which reach -71 ps on group_end and +4 ps on the fast hold.

Report lines
------------

Sign-off's table and the flow's report for the capture output:

.. code-block:: text

   slack  max  output setup  1  0.379073  out_data[1]  u_core/u_scanner/group_counters[102]$_DFFE_PP_/Q
   out_data[1] (output)                    8.75    8.91   -0.16 (VIOLATED)

The same path in the sign-off session and in the flow session (fanout, cap,
slew, delay, time):

.. code-block:: text

   sign-off   2     0.2440    0.5228    0.0568    0.0568 ^ test_clk (in)
   sign-off   2    10.0000    3.7482    4.4854    8.3709 ^ pad_out_data_1/pad (sg13g2_IOPadOut16mA)
   flow       2     1.8639    1.0828    0.4295    0.4295 ^ test_clk (in)
   flow       2    11.6219    4.5478    4.7628    8.9074 ^ pad_out_data_1/pad (sg13g2_IOPadOut16mA)

``host_ready`` in sign-off, in the flow and in the flat session:

.. code-block:: text

   sign-off   2    0.2328    0.7127    0.0442    0.0442 v host_ready (in)
   sign-off   1    0.0709    0.2959    1.0359    1.0801 v pad_host_ready/p2c (sg13g2_IOPadIn)
   flow       2    1.8547    1.1219    0.3497    0.3497 v host_ready (in)
   flow       1    0.0646    0.2785    1.2714    1.6211 v pad_host_ready/p2c (sg13g2_IOPadIn)
   flat       2    2.0493    1.1781    0.3862    0.3862 v host_ready (in)
   flat       1    0.0721    0.2937    1.3145    1.7007 v pad_host_ready/p2c (sg13g2_IOPadIn)
   host_ready	input	-0.1031	bound	-	-	-	-	-	-

Cut resistances of the final database against the technology LEF:

.. code-block:: text

   Via1: 2.0 ohm in the database, 20 in the LEF
   TopVia1: 0.4 ohm in the database, 4.0 in the LEF
   TopVia2: 0.22 ohm in the database, 2.2 in the LEF

``host_ready``'s net with the LEF's cut resistances, handed to the timer
directly and read back from the written SPEF:

.. code-block:: text

   Wire capacitance: 1.62
   Wire capacitance: 0.39

Not run
-------

- No flow stage was changed or rerun, and no sign-off run was made. The
  effect of the RC corner and the cut resistance on the flow's repair is
  inferred from these paths, not measured on a new layout.
- Only the paths above were taken apart, at slow and fast. Typical was not
  taken, nor the worst paths of link_clk or out_clk in func.
- The flat session times func ports alone. For capture, shift and the
  register paths its inputs were applied in our sessions, but the session
  itself was not run on them.
- Each step was taken in one order. The pad nets and the cell Liberty were
  also taken on sign-off's own SPEF, and those figures are close to the flat
  chain's (table above and the platform rows). The others were not.
- The two extractions of the pad nets with the LEF's cut resistances
  disagree (1.62 pF and 0.39 pF). We did not settle which is right.
