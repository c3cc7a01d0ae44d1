Design review
=============

The plan was checked against the requirements case by case, by reading.
Concrete cases were worked through it, and only faults that a case could show
were kept. A second round of cases followed once the plan was fixed, and a
third round came from the layout and sign-off results, a fourth from
reading the first release's hand-off, a fifth from the plan of release
1.3, before its ECO's first run, a sixth from the plan of the 150 MHz
grade, before its first complete layout, and a seventh from the plan of spare
cells and the metal-only ECO, before the base's first layout. The table keeps each fault, the fix, and the test or run that covers it. Bench runs
are named by their plusargs (``test=dense``), and the assertions are in the RTL.
Every test and run named here has run and passes: the bench runs and the RTL
assertions in the sign-off bench check, the shift guard bench in the sign-off
mutant check, the scanner variant bench in ``make check``, the page writer
proof in ``make mutant-proof``, the shift simulation and the IR analyses in
``make signoff``, and the timing and route checks in the whole sign-off run
recorded in the runs.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A threshold packet sent between two pages leaves the link FIFO after the
       scanner has started the earlier page, so most of that page is compared
       with the new threshold, and output options change inside a frame.
     - serious
     - The page writer copies the settings into a record when a page opens,
       and the record travels with the page to every later unit.
     - ``test=config``
   * - 2
     - With seven entries in the window and two hits in a page's last word,
       the leftover line is never written because no later entry arrives.
     - serious
     - A leftover partial line is written in the next cycle whether or not
       entries arrive. Merge and write moved one stage earlier, so the worst
       case is eight cycles.
     - RTL assertion on the eight-cycle bound, ``test=dense``
   * - 3
     - Output page A is full and B is still being sent, so words already read
       wait thousands of cycles, breaking the eight-cycle bound.
     - serious
     - The scanner reads only on credit: an open, empty output page for a
       page's first read, room for all entries in flight for later reads.
     - ``test=dense`` (page over 2,048 hits with ``host_ready`` low)
   * - 4
     - A packet sets the link soft reset, the receiver is held in reset, and
       the packet that would clear it can never arrive.
     - serious
     - Soft resets are self-clearing pulses, stretched by the register bank,
       which only ``rst_n`` resets. The link reset waits for an
       acknowledgment through a synchronizer.
     - ``test=link_reset``
   * - 5
     - A link reset alone sends the FIFO write pointer to zero while the read
       pointer stays, and the reader sees words that were never written.
     - serious
     - A reset of either domain clears both pointers, and neither side leaves
       reset before both have entered it. Every word carries a frame-start
       bit, and the page writer drops words after a reset until a frame
       start.
     - ``test=reset_sweep``, ``test=link_reset``, ``test=core_reset``
   * - 6
     - In shift, random scan data drives the SRAM enables, so every group-0
       edge makes random accesses in all twelve macros. Synchronizer stages on
       an ungated clock shift four times as often as their chain.
     - serious
     - The SRAM wrapper holds ``A_MEN`` low in shift. Synchronizer and reset
       synchronizer stages and the phase counter are not scan flops.
     - Shift simulation of every chain on the final netlist, shift IR
       analysis (both with the layout)
   * - 7
     - Macro pairs stacked from the north edge leave too few vertical tracks
       between the channels and the logic.
     - serious
     - Upright face-to-face pairs with a 90 um channel opening onto the logic,
       at first in an input block north-west and an output block south-east,
       and since finding 15 in one tier along the north edge.
     - Global route of the placed netlist, congestion map in ``runs/``
   * - 8
     - Data and ``out_clk`` leave through matched pads, so over one core period
       setup has no margin and hold fails at both corners.
     - serious
     - Outputs launch on the phase at which ``out_clk`` rises, under a
       multicycle of two for setup and one for hold, with delay ahead of the
       data pads for hold.
     - Output-phase assertion in the bench, sign-off timing of the outputs
   * - 9
     - The plan quoted the address hold time of the SRAM, but data needs more,
       and an early clock built from tree stages shrinks at the fast corner.
     - minor
     - Byte masks tied high. The SRAM clock advance is set from the data pins'
       figure and stated at each corner, and the rest is padded.
     - Hold at both corners in sign-off, hold-buffer area check
   * - 10
     - One group with more than eight hits makes a page 257 cycles, and a
       correct design fails the throughput goal.
     - minor
     - The page-cycle figure counts only pages without such groups. Dense
       pages are reported apart.
     - ``test=workload`` prints both figures

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Every lane value is legal data and the link has no valid signal, so
       idle cycles during a hold are taken as counters.
     - serious
     - Every transfer is a burst with a header that gives its type and
       length, and cycles outside bursts are idle. Hold acts between bursts.
     - ``test=link_protocol``, ``test=backpressure``
   * - 12
     - Re-reading a split group after later reads puts its second half behind
       younger words, breaking address order and the eight-cycle bound.
     - serious
     - The compare stage keeps the split word and passes its second half in
       the next cycle. Younger reads in flight are discarded and read again.
     - ``test=dense``, RTL assertions on order and the bound
   * - 13
     - A link reset alone leaves a partly filled page, and the next frame's
       counters land at shifted addresses.
     - serious
     - At the first frame start after any reset the page writer discards the
       partial page, restarts at address 0 and copies the settings again.
     - ``test=link_reset``, ``test=link_protocol`` (early frame start)
   * - 14
     - A page opened as soon as the previous one is full copies the threshold
       before a packet that the link sent first, so host stalls change which
       page the packet applies to.
     - serious
     - Settings are copied when the page's first counter leaves the link FIFO,
       after every earlier configuration word.
     - ``test=config``

Third round
-----------

These cases came from the layout and the sign-off results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Both floorplan attempts kept the two stacked macro blocks, which cannot
       fit a 50% core: two 784 um blocks leave 70 um of a 1,639 um core for
       both edge strips and the gap between the mouths.
     - serious
     - One tier of five upright pairs along the north edge with all mouths
       opening south, and the output pages' third column lying along the
       south edge (design plan, Floorplan). The core is 1,644.3 um, 49.8% at
       the floorplan.
     - The floorplan check in CI (utilization, macro tiers, pairs, pin sides,
       lane and band) and the whole sign-off run, run record "Starting
       utilization"
   * - 16
     - The review table said that the plan was reviewed by engineers who had
       no part in writing it, which no record of the project supports.
     - minor
     - The introduction now says what was done: the plan was checked against
       the requirements case by case, by reading.
     - This page
   * - 17
     - The IR maps were committed for VDD only, and from an older layout.
     - minor
     - Both rails in both modes are built by ``make handoff`` from the final
       layout and committed with the hand-off views, where the sign-off run
       compares them with each rebuild.
     - The rebuilt check of the whole sign-off run
   * - 18
     - The die arithmetic of the plan left out the bond pads and the seal-ring
       offset, and claimed the 23 pads of the east side fit in 2,200 um.
     - minor
     - The plan derives the ring from 23 pads of 80 um, the two 1 um fillers
       beside the east side's VDD pad, two 180 um corners and 130 um for the
       bond pads and the seal-ring offset on each side, 2,462 um, which sets
       the die (design plan, Sizes and margins).
     - The ``die_area_um2`` goal of the sign-off run (6.09 mm2 against at most
       6.15 mm2)
   * - 19
     - The own IR analysis reads about five times the sign-off command's drop
       on the same layout, and the cause is not found. The shift target rests
       on the own analysis alone.
     - serious
     - The grid was solved in the power run, where ``setRC.tcl`` had set the
       layers' resistance from signal-wire fits (Metal1 ten times the kit's
       figure) and the loaded libraries made the solver add each cell's own
       power to the given load. The grid is now solved in a run of its own
       without either, and under the sign-off's load it gives the sign-off's
       drop at every node. Func VDD on the layout of febe48c went from 0.631%
       to 0.076% at 1.25 times the power.
     - Run record "Power grid", section "Own analysis against the sign-off"
       (commit 120b351), ``make power-tests`` (load on a missing cell)
   * - 20
     - One mutant survives (the SRAM wrapper's shift guard). With
       ``test_mode && scan_en`` stuck at 0 in one wrapper, its macro is
       accessed in shift, yet every run passes, because no run shifts while a
       page is being read or written.
     - minor
     - No RTL change. A run shifts random data with data in all four pages
       and frames waiting, and a watch bound into every macro fails on
       ``A_MEN`` high at a shift edge or on any word that the shift changed.
     - ``test=scan_guard`` in the shift guard bench
   * - 21
     - One control mutant survives, the scanner's threshold copy taken when
       ``start`` is low, and every run passes with it.
     - minor
     - No RTL change, since the mutant is equivalent. It copies the page's
       threshold at every scanner edge but the one that ends ``start``, and
       the edge after that one is a scanner edge, because ``active`` opens the
       gate. The first word of a part is compared in the third cycle after
       ``start``, two edges after that copy, and the page stays full with its
       record unchanged until it is released. The mutant's stale value before
       that edge is never compared.
     - The scanner variant bench in ``make check`` and ``make mutant-proof``
       for the page writer's part (run record "Threshold mutant")

Fourth round
------------

These cases came from reading the release 1.0 hand-off as chip integration
would before accepting it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The kit's extra DRC rules never ran on the chip, because the sign-off
       command leaves them out over 10,000 cells unless asked, and always at
       a release.
     - serious
     - The sign-off configuration asks for them. They ran on the release
       1.0 layout (292 rules in six parts) and none fired, so the flow did
       not change. The main deck's 875 Pad.fR markers lie inside the kit's
       bond pad and I/O cells and are not counted.
     - ``drc`` in every whole sign-off run (run record "GDS and decks",
       section "The kit's extra rules")
   * - 23
     - The Liberty views were written on the nominal extraction at every
       corner with one nominal SPEF, while sign-off times slow at maximum RC
       and fast at minimum RC.
     - minor
     - One SPEF for each RC corner, scaled as sign-off scales its own
       extraction, and each Liberty view timed on its corner's SPEF in a
       session of that corner alone. The views also take the cell Liberty
       that sign-off reads, which brought the late clock-to-output at slow
       from 172 to 204 ps over sign-off's down to 80 to 95 ps. The rest is
       the pad nets, which the views keep.
     - ``make handoff-readback`` (every port slack keeps its sign at three
       corners), ``make handoff-readback-test`` (a flat table of the wrong
       RC corner fails), the ``rebuilt`` check (run record "Hand-off views")
   * - 24
     - The own IR load put 24% less power on the clock cells than sign-off
       (2.09 against 2.76 mW on the release layout), so its drop at 1.0
       times read 15.7% low at sign-off's worst node, and the shift target
       rests on this analysis alone.
     - serious
     - The extraction never reached the power run's timing engine, so every
       net had pin capacitance only. The power run now reads the extraction
       back through a SPEF at the slow corner's maximum RC, fails if a routed
       net has no wire, and reads only the board constraints with simulated
       activity. At 1.0 times the drop at sign-off's worst node is within
       0.6% of sign-off's on VDD and 0.5% on VSS.
     - ``make power-check``, ``make power-tests`` (a SPEF without a clock
       net fails), run record "Power grid", section "Clock load of the own
       analysis"
   * - 25
     - The IR maps' colour bar had no figures, so a reader of the hand-off
       could not tell 1 mV from 20 mV.
     - minor
     - Each map prints its scale in mV and in percent of 1.08 V, a heading
       with mode, rail, power scale and worst drop, and rings the worst node
       with its value.
     - The maps in ``handoff/`` and ``doc/images``, compared by ``rebuilt``

Fifth round
-----------

These cases came from the plan of release 1.3 (specification "Release 1.3:
the kit's cell Liberty and the timing ECO"), read by one reviewer before the
ECO's first run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Release 1.3's changes to the views, the pad nets and the scan
       description would land in scripts that releases 1.1 and 1.2 are
       rebuilt from, so their committed views and the 1.2 ECO's start and
       goals would move.
     - serious
     - Release 1.3 has its own scripts (its timing view, the ECO stage, its
       route), its own build folder and its own hand-off folder. Its
       switches in the shared hand-off and report scripts are off by
       default, the bond pad load file stays out of the released stages'
       inputs, and the modes moved out of the shared configuration
       unchanged.
     - ``make signoff`` from a clean checkout: the release and ECO
       configurations pass with their hand-off views equal to a rebuild
       (run record "Release 1.3")
   * - 27
     - A pending row with a reason starting ``tool:`` cannot hold the pad
       load, because sign-off passes the port items without it and a row
       under which nothing fails must go, so sign-off would pass without a
       real load.
     - serious
     - The bond pad's load goes into sign-off's own timing by
       ``sdc/pad_load.sdc`` in release 1.3's modes (0.155 pF for setup,
       0.085 pF for hold, on top of the board's 10 pF), a tightening.
     - ``slack`` in release 1.3's sign-off run (run record "Timing ECO of
       release 1.3")
   * - 28
     - Splitting the pad nets' 1.62 pF by the node that the extractor charged
       gives views with different loads, and the I/O cell's share is not
       its metal at all.
     - serious
     - One figure from the bond pad's geometry (0.12 pF, 0.085 to
       0.155 pF), the same in every timing. The flow's view drops the
       extracted pad nets and reads the load file, as sign-off does, and the
       hand-off SPEF carries 0.12 pF scaled by the corner.
     - ``make pad-nets-check`` on the hand-off SPEF (run record "Pad nets'
       load")
   * - 29
     - The ``host_ready`` miss is put down to the synchronizer's distance
       from the pad, where six hold cells add 3.2 ns to the 5 ns path and
       one corner at a time needs much less.
     - serious
     - The ECO removes hold cells, largest delay first, while the hold slack
       at fast stays above the bound's slack at slow.
     - ``make r13-edits`` and the sign-off ``slack`` and ``frozen`` checks
       (run record "Timing ECO of release 1.3")
   * - 30
     - The plan names none of the own checks or the function checks for
       release 1.3, so ``make signoff`` would judge it by the sign-off
       command alone.
     - serious
     - ``make r13-final-checks``: IR on both rails in both modes, power
       between frames, hold buffers, scan groups and shift, TM2.bR, the
       floorplan, the 16 compares and equivalence with the patched RTL.
     - ``make signoff`` (run record "Release 1.3")
   * - 31
     - A pad load delays an input and so helps hold, so trimming hold cells
       against a view with the pad load could pass there and miss in a view
       without it.
     - minor
     - Hold is judged with the load file's lower figure (0.085 pF) at minimum
       RC, and the flow's reports and sign-off are rerun on the ECO's layout.
     - the flow's final reports of release 1.3 and its sign-off run
   * - 32
     - Goals taken from a list written before a repair round would miss the
       repair's own edits.
     - minor
     - The stage has no repair round. The edit list is fixed in a step of its
       own before the database is touched, and the goals come from it.
     - ``frozen`` and ``goals`` equal to the list (one cell removed, two nets)
   * - 33
     - The frozen kinds were left conditional, which a configuration cannot
       state.
     - minor
     - The list was fixed from the edit list: ports, pins, pin order,
       outline, logic, clock tree and placement (bar the removed cell) are
       kept; the netlist and the base layers are not, with reasons.
     - ``frozen`` in release 1.3's sign-off run

Sixth round
-----------

Rows 34 to 37 are the four faults of the flow's timing view that the 150 MHz
grade set out to close. Rows 38 to 45 came from the grade's plan
(specification "The 150 MHz speed grade"), read by one reviewer with the
requirements after the grade's trial placement. The first layout attempts
(runs 1 to 5 of run record "150 MHz speed grade") had started and stopped at
global route by the time the findings came back, and every layout from run 6
on, the first complete one included, carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The releases' repair stages time the joined flow constraints with
       ``test_mode`` and ``scan_en`` free. On release 1.1's routed layout
       they read setup -3.272 ns at 615 ends. The worst is ``out_valid``
       launched by ``test_clk`` through the functional output delay cells
       and the scan-out mux's functional input to the tester's 1.0 ns
       output budget. No mode times that path: in func it is timed against
       ``out_clk`` (+4.5 ns), and in capture and shift ``test_mode`` selects
       the scan data. 597 more ends are reset pins held to func's 5 ns
       ``rst_n`` bound through the synchronizers' bypass muxes, which only
       test modes pass.
     - serious
     - The grade's stages load each mode with its own constraints as a
       scene for each mode and corner, and repair only what those scenes
       time.
     - ``make g150-view-steps`` (step 0 against step 1) and the grade's
       layout (run record "150 MHz speed grade")
   * - 35
     - The stages before the ECO time at nominal RC, with the database's
       cut resistances (2 ohm for 20 ohm) and the extracted 1.62 pF pad
       nets, so each reads the ports and the wires otherwise than sign-off.
     - serious
     - In the grade every stage that times or repairs takes the LEF's cut
       resistances and the corner's RC in estimates and extraction, drops
       the pad nets from extraction and reads the bond pads' load. The cell
       Liberty was the kit's in every stage already.
     - ``make g150-view-steps`` (steps 2 to 4); the routed layout's view
       equals the sign-off figures within 9 ps
   * - 36
     - The clock tree stage repairs hold with both corners loaded, and the
       flow's own additions give ``host_ready`` and ``rst_n`` an input delay
       of 0 ns for hold where the tester gives 1.0 ns, so ``host_ready``
       got 3.2 ns of delay cells against a 5 ns bound.
     - serious
     - Scenes time each corner alone, and the modes' constraints keep the
       tester's 1.0 ns. Hold repair sees the bound's setup in the func scene
       at slow at the same time.
     - the grade's sign-off run: ``host_ready`` bound +0.545 ns at slow,
       flat read-back +0.519 ns
   * - 37
     - The repair margins (0.05 ns setup, 0.1 ns hold) are set, not
       derived.
     - minor
     - Derived from the terms left outside the grade's view, the extractor
       and the timer: 0.075 ns setup, 0.025 ns hold (flow settings, speed
       grade).
     - the grade's three timings agree within 61 ps (run record "150 MHz
       speed grade")
   * - 38
     - Before the tree the view keeps clocks ideal, so placement repair
       sees the SRAM clock pins 0.9 ns later than their tree will clock
       them, and misjudges every path into and out of the macros.
     - serious
     - Before the tree the view puts the planned advance on the SRAM clock
       pins as a clock latency, and takes it off once the tree stands.
     - the grade's placed timing and the SRAM advance in its tree stage
       report
   * - 39
     - The placement margin comes from routed comparisons only, while
       placement times estimated wires.
     - minor
     - Kept: placement repair is followed by repair on the tree, on global
       routes and on the extracted route, each in the view and each with
       the margin, so the placement margin only sets where they start.
     - the grade's stage logs
   * - 40
     - The grade, the build folder and the period come from three variables
       that nothing ties together, so a grade layout at 7.299 ns could
       overwrite a release.
     - serious
     - The flow settings stop a grade session unless the period is 6.666 ns
       and the build folder is the grade's, and make sets all three from
       the grade.
     - every grade session (flow settings, speed grade)
   * - 41
     - An integrator who loads a hand-off SDC without the period variable
       times the grade at 7.299 ns.
     - serious
     - The hand-off SDC is written by the timer with every value resolved
       (``core_clk`` 6.666 ns, crossing bound 6.5 ns).
     - ``rebuilt`` in the grade's sign-off run
   * - 42
     - The grade's locked limits hold no figure for hold buffer area, scan
       balance, power between frames or shift IR.
     - minor
     - No change to the limits: these targets are the chip's, judged by the
       project's own checks, as for the 137 MHz part.
     - ``make g150-final-checks`` in ``make signoff``
   * - 43
     - IR drop and power between frames grow with the clock, while the grid
       and the gating stay. The idle ratio of release 1.3 (13.80%) leaves
       little room.
     - minor
     - Measured on the grade's layout before its sign-off.
     - ``make g150-final-checks`` (run record "150 MHz speed grade")
   * - 44
     - The output limits the frame rate only above about 19% hit occupancy
       (two words a hit), not at full occupancy as written.
     - minor
     - The specification gives the range, 19% to 37% by entry form.
     - specification "The 150 MHz speed grade", output bandwidth
   * - 45
     - The plan does not say what release 1.3 changed, so a change of 1.3
       could be lost from the grade's sources.
     - minor
     - Release 1.3 changed no function (one hold cell removed by its ECO),
       so release 1.2's patched sources and bench are the grade's.
     - ``bench`` and ``equiv`` in the grade's sign-off run

Seventh round
-------------

Rows 46 to 50 are the findings of the plan's review of spare cells and the
metal-only ECO (plan section "Spare cells and the metal-only ECO"), which the
plan already carries. Rows 51 to 56 came from one reviewer with the
requirements, that plan section, the specification "Spare cells and the
metal-only ECO" and a trial placement of the base, before the base's first
layout. Every layout of the base carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - A restart flop on a scanner, compactor or register bank leaf misses
       the write or the frame start, because that unit's gate is closed at
       one of them.
     - serious
     - The pending restart is a page writer register on a page writer leaf,
       whose gate is open at both.
     - the patched bench's eight restart runs on the RTL and on the ECO's
       netlist (``bench`` and ``gatesim`` in the ECO's sign-off runs)
   * - 47
     - Unused spare flops with their clock on a leaf and no chain are
       counted by the scan-group check as flops of a group, or as flops off
       the chains.
     - serious
     - The scan checks take the list of unused spare flops by name and count
       a used one in its group.
     - ``make scan-check`` on the base and the ECO, and the scan tests that
       fail on a spare left out of the list or counted twice
   * - 48
     - Leaves clustered at eight sinks leave no room for a spare flop's
       clock, and metal cannot add a buffer.
     - serious
     - The base builds leaves of seven sinks at most, with the spare flops
       among the sinks, so every leaf has a free sink.
     - ``electrical`` in the ECO's sign-off runs; the spare map's leaf column
   * - 49
     - A spare spliced among the link root's flops at a chain's head shifts
       on a clock up to 1 ns earlier and misses shift hold.
     - serious
     - The restart flop goes between two core-root flops after the chain's
       lockup latch, on its own gate's neighbours where there are any.
     - shift hold in the ECO's sign-off runs; the shift of all 16 chains on
       the ECO's netlist
   * - 50
     - One cluster cannot clear an 8-bit number, and registers deep in the
       SRAM channels are far from any grid point at a channel's mouth.
     - serious
     - Every register has two clusters within reach, channels included, and
       the mix carries two each of NAND2, NOR2 and AND2.
     - the spare map (each register's two nearest clusters); the edit list
       (the distance of every spare used)
   * - 51
     - The frame number registers reset to one and sit on flops that reset
       to zero, so each flop holds its bit's inverse. ANDing the data with
       ``clear_n`` numbers the restarted frame 255.
     - serious
     - The stage reads each register's polarity and sets an inverted flop
       (``D | clear``).
     - ``equiv`` and the restart runs on the ECO's netlist
   * - 52
     - Against 0.576 ns of slack, one AND2 with two 200 um legs costs
       0.69 ns at the worst edge (0.72 ns derated), and the configuration
       registers stand 560 um from the frame number.
     - moderate
     - The reach is derived again from a 1.0 ns allowance for a fix and the
       worst edge with the gate's own delay. The ECO takes its gates near
       the signals they join, from several clusters.
     - setup in the ECO's sign-off runs at both clocks
   * - 53
     - A checkerboard of 190 um pitch gives most points one grid point
       within 190 um, not two, and the reach was measured to the grid point
       while a cluster's cells spread up to 78 um from it.
     - moderate
     - Clusters are chosen on a 30 um lattice until every register has two
       within the reach less the cluster's span; cells start in a compact
       block. The spare map reports the distance to each cluster's middle.
     - the spare map on the placed base in ``make check`` and on the final
       base
   * - 54
     - Choosing a spare flop's leaf by the nearest registers leaves units
       and groups without a spare flop of their own leaf within reach.
     - moderate
     - Leaves of seven sinks at most: any spare flop within reach can move
       to the register's own leaf by metal.
     - the spare map's leaf column; the ECO's edit list
   * - 55
     - The stitch moved ``SCD`` and ``RESET_B`` but left ``SCE`` on the tie,
       and many page writer ``SCE`` and ``RESET_B`` nets already carry
       eight loads.
     - moderate
     - The stage connects ``SCE`` and takes every net where it has room for
       one more load, or a buffered copy that has.
     - ``electrical`` and the shift of all 16 chains on the ECO
   * - 56
     - The plan has no hand-off for release 1.5, and the scan description
       marks only ``threshold[0]`` as inverted while 43 reset-to-one
       registers shift out their inverse.
     - moderate
     - Hand-off views of the ECO at both clocks are planned. The marks of
       the other inverted registers are an open weakness of every released
       scan description (README, known weaknesses).
     - ``rebuilt`` in the ECO's sign-off runs

Eighth round
------------

Rows 57 to 60 are the findings of the plan's review of the power recovery
(plan section "Power recovery: revision 2"), which the plan already carries.
Rows 61 to 65 came from one reviewer with the requirements, the plan and the
specification "Power recovery", who worked the cases through the power patches,
the flow and the first trial layout of the base, before its first full layout.
Every later layout of the base carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 57
     - Between frames every unit gate is closed, so release 1.5's 1.294 mW is
       the ungated floor. Levers behind the gates cut full load to 7.82 mW
       and leave the floor, which then reads 16.5% of full load at 150 MHz.
     - serious
     - The breakdown names every cell of the floor. The SRAM clocks go
       behind page gates, the unit gates stay beside the root, and the
       register delay moves below the unit gates.
     - the power breakdown of release 1.5's base and of the new base at both
       clocks; the ratio at both clocks (``make r16-final-checks``)
   * - 58
     - Fewer levels on the gated trees take away the latency that the SRAM
       clock's lead is made of, the read path loses 0.2 ns and ``A_DIN``
       hold at fast goes negative. Buffers at the root sit on ``out_clk``'s
       path and run between frames.
     - serious
     - The lead stays 0.9 to 1.0 ns at slow, made by delay cells below the
       core unit gates and off the divider's path, in rounds that stop the
       tree stage outside that range.
     - the clock-tree stage's report (lead at each corner); sign-off setup
       and hold in every mode at slow and fast; hold-buffer area
   * - 59
     - A crossbar hold keyed on a page-level state zeroes a page's last
       word on its way through the compactor and breaks the 8-cycle rule.
       Keyed on the stage's valid, it repeats the compactor's gate.
     - serious
     - No data gating. The breakdown shows no bus that toggles behind an
       open gate while unused.
     - equivalence with the patched RTL; release 1.5's bench with
       ``+revision=2``, whose runs put hits in a page's last word under the
       8-cycle assertion
   * - 60
     - Downsizing within the repair margins leaves register paths about
       0.075 ns of slack, while the spare cells' 200 um reach rests on a
       1.0 ns fix allowance.
     - serious
     - Downsizing keeps the 1.0 ns allowance above the repair margin on
       every register path that had it.
     - the slack distribution of register paths at 150 MHz before and after
       sizing, and the area removed
   * - 61
     - The stitch found a register-level gate's earlier groups by a pattern
       on its name, which holds brackets, so it never cloned one: each gate
       ended on the last group's clock, and the flops shifting on group 3's
       edge were 21% over a quarter.
     - serious
     - Gates are found by their whole name, and each group that takes a
       gate's flops gets a clone on its own unit clock (19 gates, 31
       clones).
     - the scan group check, which counts a flop behind a register-level
       gate in the group of the gate above it; the shift of all 16 chains
   * - 62
     - The delay cells add 0.70 ns to every register's clock, the page gates
       move the SRAM pins later, and the last flop of a chain reaches
       ``out_data[1]`` 35 ps late in capture and shift at slow, at both
       clocks (test_clk is 10 ns in both).
     - serious
     - Each page's tree is one buffer at the gate and one beside its
       macros, and the last delay round takes a smaller cell where a full
       one would pass the middle of the range. The test clock reaches the
       root multiplexers through a buffer beside its pad and one beside each
       multiplexer, not through the five levels that the tree builder put
       there to balance the phase flops, which gives every register about
       0.4 ns back in capture and shift.
     - capture and shift slack of ``out_data[*]`` at slow in the final
       reports and in both sign-off runs
   * - 63
     - The lead is judged on the mean, and the four page trees spread the
       SRAM pins so that the latest macro leads by 0.76 ns. The flow went on
       silently if the rounds ended outside the range.
     - minor
     - The tree stage stops when the lead ends outside 0.9 to 1.0 ns. The
       clock report gives the SRAM pins' earliest and latest arrival beside
       the mean at each corner.
     - the clock-tree stage's report; read data setup and ``A_DIN`` hold in
       sign-off
   * - 64
     - The configuration bank's reset comes from its synchronizer through a
       mux and one buffer, so its removal check at fast lost the delay
       cells' 0.29 ns and reads +0.12 ns, held by hold repair.
     - minor
     - The specification states that removal on the short reset nets is met
       by hold repair, not by a long tree.
     - removal at fast in the final reports and in sign-off
   * - 65
     - The plan put the spare reach at 200 um to a cluster's middle, which
       allows a farthest cell 225 um away, and one register of the trial is
       202.0 um from the farthest cell of its second cluster.
     - minor
     - Lattice points are chosen 35 um short of the reach, and the spare map
       measures to a cluster's farthest cell and fails above 200 um.
     - the spare map of the final base (``make r16-map``)

Ninth round
-----------

Rows 66 and 67 are faults of release 1.6 found after its sign-off, each with a
failing case worked through its sources and scripts. Release 1.7 carries the
fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - A ``CORE_RESET`` written while a long frame leaves raises the bank's
       request on whichever core edge follows the write. The output
       register's asynchronous clear was the core domain's reset, so at an
       edge where ``out_clk`` falls the pins cleared one core period before
       the host's sampling edge (``out_valid``/``out_data`` 1/0x0455 to
       0/0x0000), in about half of the resets at both clocks. The setup
       multicycle on the host pins covered that path, and the testbench's
       output phase check let a core reset clear ``out_valid`` at any edge.
     - serious
     - The output register's asynchronous clear is the chip reset, and
       during a core reset it clears at the ``out_clk`` rising phase.
     - the testbench run ``core_reset_phase`` (fails on release 1.6's
       sources); the check that every timed path to the host pins starts at
       the output register, on the final netlist (``make r16-final-checks``)
   * - 67
     - In shift the power analysis set every clock gate's output to the group
       rate. The four page gates, whose ``SCE`` is ``test_mode``, pass every
       test clock edge, so their trees and the twelve ``A_CLK`` pins were
       counted at a quarter of their rate in release 1.6's shift power and
       shift IR maps.
     - minor
     - Each gate takes the rate that its ``SCE`` gives it in shift, found by
       query, and the analysis fails on a gate with no rate or the wrong one.
     - shift power and shift IR of ``make r16-final-checks`` at both clocks
