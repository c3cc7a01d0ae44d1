Integration notes
=================

``zsr_chip`` is a complete chip in IHP SG13G2, a 2,468.3 um square die with
71 pad cells, a 70 um bond pad outside each, a seal ring and fill. This page
gives what the board, the front-end, the host and the tester must provide, and
what the hand-off views hold. What is seen at the ports and registers (link
protocol, registers, output frames, resets, test modes) is in the interface
specification.

The figures come from the whole sign-off run of release 1.1 (``make signoff``
from a clean checkout of commit f74ea39, with the project's own checks and the
Liberty read-back), which gave SIGNOFF PASS, unless a table names another run.
Release 1.3's own figures are in its section, and so are those of the 150 MHz
grade (release 1.4).
Release 1.1 has the layout of release 1.0.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Pad cell
     - Nominal (slow to fast corner)
   * - ``VDD``
     - 6 (two north, one west, two south, one east)
     - ``sg13g2_IOPadVdd``
     - 1.2 V (1.08 to 1.32 V), core and SRAM
   * - ``VSS``
     - 6 (two north, one west, two south, one east)
     - ``sg13g2_IOPadVss``
     - 0 V
   * - ``IOVDD``
     - 4, one per side
     - ``sg13g2_IOPadIOVdd``
     - 3.3 V (3.0 to 3.6 V), pad ring
   * - ``IOVSS``
     - 4, one per side
     - ``sg13g2_IOPadIOVss``
     - 0 V

Each of the twelve core supply pads has its own TopMetal strap to the core
ring, and the IR analyses feed the grid at all twelve, so every one of them
must be bonded. The SRAM array supply is joined to ``VDD`` on chip. The pad
cells take their supplies from the rails of the pad ring, which join the
supply pads of each net.

Pads
----

Signal inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, both
at the ``IOVDD`` level at the bond pad. Every bond pad centre lies 95 um inside
the die's west and south edges and 95.3 um inside its north and east edges.
The lists run west to east on the north and south sides and south to north on
the west and east sides, and give the bond pad centre along the side from the
die's south-west corner. They are the pad lists of the layout settings, with
the order, pad cell and bond pad centre of every pad as they stand in the
final layouts of release 1.8, whose parts all share one pad ring. A 1 um I/O
filler stands between each ``VDD`` or ``IOVDD`` pad and the pads beside it, so
the pitch opens there.

.. list-table:: North side, bond pads at y = 2,373 um, pitch 140 um (201 um beside a VDD or IOVDD pad)
   :header-rows: 1

   * - Order
     - Pin or supply
     - Pad cell
     - x (um)
   * - 1
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 410
   * - 2
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 611
   * - 3
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 812
   * - 4
     - ``core_clk``
     - ``sg13g2_IOPadIn``
     - 952
   * - 5
     - ``test_clk``
     - ``sg13g2_IOPadIn``
     - 1,092
   * - 6
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 1,232
   * - 7
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 1,372
   * - 8
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 1,512
   * - 9
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1,713
   * - 10
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1,914
   * - 11
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2,054

.. list-table:: West side, bond pads at x = 95 um, pitch 83 um (87 um beside a VDD or IOVDD pad)
   :header-rows: 1

   * - Order
     - Pin or supply
     - Pad cell
     - y (um)
   * - 1
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 353
   * - 2
     - ``link_data[0]``
     - ``sg13g2_IOPadIn``
     - 436
   * - 3
     - ``link_data[1]``
     - ``sg13g2_IOPadIn``
     - 519
   * - 4
     - ``link_data[2]``
     - ``sg13g2_IOPadIn``
     - 602
   * - 5
     - ``link_data[3]``
     - ``sg13g2_IOPadIn``
     - 685
   * - 6
     - ``link_data[4]``
     - ``sg13g2_IOPadIn``
     - 768
   * - 7
     - ``link_data[5]``
     - ``sg13g2_IOPadIn``
     - 851
   * - 8
     - ``link_data[6]``
     - ``sg13g2_IOPadIn``
     - 934
   * - 9
     - ``link_data[7]``
     - ``sg13g2_IOPadIn``
     - 1,017
   * - 10
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1,100
   * - 11
     - ``link_clk``
     - ``sg13g2_IOPadIn``
     - 1,183
   * - 12
     - ``link_frame``
     - ``sg13g2_IOPadIn``
     - 1,266
   * - 13
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1,353
   * - 14
     - ``link_data[8]``
     - ``sg13g2_IOPadIn``
     - 1,440
   * - 15
     - ``link_data[9]``
     - ``sg13g2_IOPadIn``
     - 1,523
   * - 16
     - ``link_data[10]``
     - ``sg13g2_IOPadIn``
     - 1,606
   * - 17
     - ``link_data[11]``
     - ``sg13g2_IOPadIn``
     - 1,689
   * - 18
     - ``link_data[12]``
     - ``sg13g2_IOPadIn``
     - 1,772
   * - 19
     - ``link_data[13]``
     - ``sg13g2_IOPadIn``
     - 1,855
   * - 20
     - ``link_data[14]``
     - ``sg13g2_IOPadIn``
     - 1,938
   * - 21
     - ``link_data[15]``
     - ``sg13g2_IOPadIn``
     - 2,021
   * - 22
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2,108

.. list-table:: South side, bond pads at y = 95 um, pitch 110 um (141 um beside a VDD or IOVDD pad)
   :header-rows: 1

   * - Order
     - Pin or supply
     - Pad cell
     - x (um)
   * - 1
     - ``link_hold``
     - ``sg13g2_IOPadOut16mA``
     - 380
   * - 2
     - ``link_data[16]``
     - ``sg13g2_IOPadIn``
     - 490
   * - 3
     - ``link_data[17]``
     - ``sg13g2_IOPadIn``
     - 600
   * - 4
     - ``link_data[18]``
     - ``sg13g2_IOPadIn``
     - 710
   * - 5
     - ``link_data[19]``
     - ``sg13g2_IOPadIn``
     - 820
   * - 6
     - ``link_data[20]``
     - ``sg13g2_IOPadIn``
     - 930
   * - 7
     - ``link_data[21]``
     - ``sg13g2_IOPadIn``
     - 1,040
   * - 8
     - ``link_data[22]``
     - ``sg13g2_IOPadIn``
     - 1,150
   * - 9
     - ``link_data[23]``
     - ``sg13g2_IOPadIn``
     - 1,260
   * - 10
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 1,401
   * - 11
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1,542
   * - 12
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1,683
   * - 13
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 1,824
   * - 14
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 1,965
   * - 15
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 2,075

.. list-table:: East side, bond pads at x = 2,373 um, pitch 80 um (81 um beside a VDD or IOVDD pad)
   :header-rows: 1

   * - Order
     - Pin or supply
     - Pad cell
     - y (um)
   * - 1
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     - 350
   * - 2
     - ``VSS``
     - ``sg13g2_IOPadVss``
     - 430
   * - 3
     - ``host_ready``
     - ``sg13g2_IOPadIn``
     - 510
   * - 4
     - ``out_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 590
   * - 5
     - ``out_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 670
   * - 6
     - ``out_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 750
   * - 7
     - ``out_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 830
   * - 8
     - ``out_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 910
   * - 9
     - ``out_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 990
   * - 10
     - ``out_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 1,070
   * - 11
     - ``out_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 1,150
   * - 12
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
     - 1,230
   * - 13
     - ``out_valid``
     - ``sg13g2_IOPadOut16mA``
     - 1,310
   * - 14
     - ``out_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 1,390
   * - 15
     - ``out_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 1,470
   * - 16
     - ``out_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 1,550
   * - 17
     - ``out_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 1,630
   * - 18
     - ``out_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 1,710
   * - 19
     - ``out_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 1,790
   * - 20
     - ``out_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 1,870
   * - 21
     - ``out_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 1,950
   * - 22
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     - 2,031
   * - 23
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     - 2,112

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 7.299 ns (137 MHz)
     - func
   * - ``link_clk``
     - pad ``link_clk``, forwarded by the front-end, asynchronous to
       ``core_clk``
     - 10.0 ns (100 MHz)
     - func
   * - ``out_clk``
     - generated at the ``out_clk`` pin, ``core_clk`` divided by two
     - 14.598 ns
     - func
   * - ``test_clk``
     - pad ``test_clk``
     - 10.0 ns (100 MHz)
     - capture and shift, and in func the shift phase counter alone

Every clock has a setup uncertainty of 0.25 ns and a hold uncertainty of
0.05 ns in every mode, and cell and net delays are derated by 0.95 (early) and
1.05 (late). ``out_clk`` is low while ``rst_n`` is low, starts at the third or
fourth rising edge of ``core_clk`` after ``rst_n`` rises and then runs whenever
``core_clk`` runs, between frames as well. In capture and shift both
clock roots take ``test_clk``, and ``core_clk`` and ``link_clk`` are not used.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - Minimum length
     - Released
   * - ``rst_n``
     - the pin held low
     - 100 ns, with ``core_clk`` and ``link_clk`` running
     - in each clock domain two to three of its own cycles after ``rst_n``
       rises, through the domain's reset synchronizer
   * - ``LINK_RESET``
     - a configuration burst writing 1 to bit 0 of ``SOFT_RESET``
       (address 3)
     - 16 core cycles, and until the link domain has been seen in reset.
       The register bank stretches the write to this length
     - two to three link cycles after the request falls
   * - ``CORE_RESET``
     - the same burst with bit 1
     - 16 core cycles, stretched by the register bank
     - two to three core cycles after the request falls

What each reset clears and keeps is given in the interface specification,
section "Resets". A soft reset needs one write and nothing more, and a second
write while it runs starts its length again. Only ``rst_n`` resets the register
bank. In capture and shift the reset synchronizers are bypassed, so ``rst_n``
resets every domain at once, and the soft resets have no effect.

Bring-up:

1. Power ``VDD`` and ``IOVDD`` with ``test_mode`` and ``scan_en`` low.
2. Run ``core_clk`` and ``link_clk`` and hold ``rst_n`` low for at least
   100 ns.
3. Release ``rst_n``. ``link_hold`` stays high while either domain is in
   reset and falls once both have left it, at the fourth or fifth rising edge
   of ``core_clk`` after ``rst_n`` rises.
4. The front-end sends its training marker, then configuration bursts
   (threshold, pages per frame, output options), then frame-start and data
   bursts.
5. The host raises ``host_ready`` and takes words from ``out_data``.

The own reset check starts the final netlist from unknown state with every
clock running and ``rst_n`` low for 100 ns. In the run above ``link_hold``,
``out_valid`` and ``out_clk`` were known in all 1,382 samples, taken at every
edge of ``core_clk`` and ``link_clk`` in the 3 us after the release, and
``out_clk`` made 409 edges.

After a soft reset the front-end waits until ``link_hold`` has fallen again.
The host drops any partial frame when ``CORE_RESET`` is written, and the first
valid word after ``link_hold`` has fallen at the end of the reset is word 0 of
a new frame. After ``LINK_RESET`` the front-end then trains before it sends
anything else, while after ``CORE_RESET`` the training is kept. The bench runs
``test=link_reset``, ``test=core_reset`` and ``test=reset_sweep`` follow this
sequence.

Power
-----

Full load is the bench run ``test=workload``, and the time between frames is
the window that ``test=idle`` prints. Both are analysed on the final layout at
the slow corner (1.08 V, 125 C) in func mode. Shift is the own analysis with
random scan data at a 100 MHz test clock.

.. list-table:: Power in mW, release 1.1
   :header-rows: 1

   * - Condition
     - Analysis
     - Standard cells
     - SRAMs
     - Pads
     - Total
   * - Full load
     - sign-off ``power``, whole sign-off run
     - 8.20
     - 4.38
     - 10.58
     - 23.16
   * - Full load
     - own, ``make power-check``
     - 8.22
     - 4.37
     - 10.59
     - 23.19
   * - Between frames
     - own, ``make power-check``
     - 1.13
     - 0.67
     - 6.98
     - 8.78
   * - Shift, random data
     - own, ``make power-check``
     - 11.54
     - 1.91
     - 12.19
     - 25.65

Between frames the standard cells take 13.8% of their full-load power, within
the 15% target, because every unit clock gate is closed. The pads fall by only
a third, since ``out_clk`` keeps driving its 10 pF load between frames. The
sign-off figure splits the standard cells into 2.84 mW of clock tree, 4.54 mW
of registers and 0.82 mW of logic, and leaves out glitch power because its
activity comes from a simulation without cell delays.

Timing at the pins
------------------

The board is modelled as a 10 pF load on every output pad and the kit's
``sg13g2_IOPadOut16mA`` driving every input. The times are at the pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Budget
   * - ``link_data[23:0]``, ``link_frame``
     - ``link_clk`` rising
     - Change 1.0 to 4.0 ns after a rising edge and are sampled by the chip
       at the next rising edge
   * - ``out_data[15:0]``, ``out_valid``
     - ``out_clk`` rising
     - Change after a rising edge and are settled 6.5 ns before the next
       one, at which the host samples them (at most 8.098 ns after the
       launching edge). The host's hold time is 0 ns
   * - ``host_ready``, ``rst_n``
     - none
     - Asynchronous and synchronized on chip. The path from the pad to the
       first flop is held to 5.0 ns
   * - ``link_hold``
     - none
     - Asynchronous, seen by the front-end within 8 link cycles. The path
       from its register to the pad is held to 7.0 ns
   * - Every input in capture and shift
     - ``test_clk`` rising
     - Change 1.0 to 4.0 ns after a rising edge
   * - Every output in capture and shift
     - ``test_clk`` rising
     - Change after a rising edge and are settled 1.0 ns before the next one

The outputs launch on the core edge at which ``out_clk`` rises, so setup at
the host spans two core periods and hold is checked at the launching edge
itself. The layout puts delay ahead of the data pads so that the data leaves
the pins after ``out_clk``. Releases up to 1.6 clear the output pins at a
``CORE_RESET`` on either phase of ``out_clk``, so a host ignores the last
sample before a core reset on those parts.

.. list-table:: Ports in func mode, Liberty views at their RC corners, read-back of run record "Hand-off views" (ns)
   :header-rows: 1

   * - Corner
     - Link inputs, worst setup slack
     - Link inputs, worst hold slack
     - Host outputs, worst setup slack
     - Host outputs, worst hold slack
     - ``out_data``, ``out_valid`` after ``out_clk``, latest
     - the same, earliest
   * - slow
     - +3.350
     - +1.443
     - +3.356
     - +1.920
     - 4.548
     - 1.914
   * - typical
     - +4.253
     - +1.239
     - +5.059
     - +0.941
     - 2.822
     - 0.957
   * - fast
     - +4.745
     - +1.103
     - +5.974
     - +0.464
     - 1.896
     - 0.492

These are the hand-off Liberty views timed as a black box on the board
(``make handoff-readback``). Each view is timed on the parasitics of its
corner's RC, as sign-off times that corner: maximum RC at slow, nominal at
typical and minimum at fast, and with the cell Liberty that sign-off reads.
They agree with the flat timing of the final layout on the same parasitics
within 15 ps on the ``out_clk`` delays at every corner. The sign-off command's
own timing of the same ports, where it lists them, is up to 95 ps better. In capture and shift the worst setup slack of
the whole chip is the tester's output budget, +0.408 ns at slow
(``out_data[11]``).

Test
----

Scan uses ``test_clk``, ``test_mode`` and ``scan_en`` on the north side. The
mode settings are those of the interface specification, section "Test
modes". While ``test_mode`` is high both clock roots take ``test_clk``,
``rst_n`` acts at once on every domain, the soft resets are masked and
``out_data[15:0]`` shows the ends of the scan chains. In capture every
register takes every rising edge of ``test_clk``, and the SRAMs read and write
as the logic asks. In shift the SRAM wrappers hold ``A_MEN`` low, so random
scan data starts no access.

Entering and leaving, as the bench run ``test=test_mode`` does it:

1. Stop ``core_clk`` and ``link_clk``, then raise ``test_mode`` while
   ``test_clk`` stands still. The clock roots are plain multiplexers, so
   ``test_mode`` changes only while the clocks on both of their inputs stand
   still.
2. Start ``test_clk``. For a known state, pull ``rst_n`` low for two test
   clock periods and release it with ``scan_en`` low.
3. Capture with ``scan_en`` low. Every rising edge clocks all four groups.
4. Shift with ``scan_en`` high. Raise it after at least one rising edge with
   ``scan_en`` low, since that edge clears the phase counter, and hold
   ``test_mode``, ``scan_en`` and ``rst_n`` high until the last shift edge.
   A low ``rst_n`` would reset every chain flop that has a reset.
5. Lower ``scan_en`` for the next capture edge.
6. To leave, stop ``test_clk``, lower ``test_mode``, start ``core_clk`` and
   ``link_clk`` and apply ``rst_n`` as in Bring-up.

In shift the four groups take turns: group ``g`` shifts on rising edges
``4k + g + 1``, counted from the first rising edge with ``scan_en`` high
(``k`` = 0, 1, 2 ...). Each group therefore moves once every four edges, at
25 MHz when the tester shifts at 100 MHz. Chain ``c`` of group ``g`` takes its
input on ``link_data[4g+c]`` and drives ``out_data[4g+c]``. The tester sets the
inputs of a group within the input budget ahead of that group's edge. An
output changes only after its own group's edges and holds through the other
three. Before the first shift it shows the last flop of its chain, and after
``L`` shifts of its group it shows the first bit shifted in, where ``L`` is the
chain's length. A full load is 189 shifts of every group, 756 edges, and the
tester pads the shorter chains at their start.

.. list-table:: Scan groups, whole sign-off run
   :header-rows: 1

   * - Group
     - Scan in
     - Scan out
     - Chains 0 to 3 (flops)
     - Flops
     - Against a quarter
   * - 0
     - ``link_data[3:0]``
     - ``out_data[3:0]``
     - 189, 188, 188, 188
     - 753
     - +0.3%
   * - 1
     - ``link_data[7:4]``
     - ``out_data[7:4]``
     - 188, 188, 188, 188
     - 752
     - +0.2%
   * - 2
     - ``link_data[11:8]``
     - ``out_data[11:8]``
     - 188, 187, 187, 187
     - 749
     - -0.2%
   * - 3
     - ``link_data[15:12]``
     - ``out_data[15:12]``
     - 188, 187, 187, 187
     - 749
     - -0.2%

The chains hold 3,003 of the 3,035 registers. The phase counter and the
stages of the synchronizers and reset synchronizers are not scan flops. Every
chain starts with 25 or 26 flops on the link clock root and then passes
through one lockup latch (``u_core/scan_lockup_0`` to ``_15``) to the flops on
the core clock root. The latches add no shift cycle. The scan description in
the hand-off views gives the order of every chain. In the run above the own
shift simulation of the final netlist compared 49 to 51 shifted-out bits of
every chain in 948 edges with none wrong, and no output changed on another
group's edge.

IR drop
-------

.. list-table:: Worst static IR drop at the slow corner
   :header-rows: 1

   * - Run
     - Load
     - VDD
     - VSS
     - Limit
   * - whole sign-off run, sign-off ``ir``
     - workload in func, 12.6 mW on the core rails
     - 0.116% (1.26 mV)
     - 0.110% (1.18 mV)
     - 1.6%
   * - ``make power-check``, own analysis
     - 1.25 x workload in func
     - 0.146% (1.58 mV)
     - 0.138% (1.49 mV)
     - 2%
   * - ``make power-check``, own analysis
     - 1.25 x shift with random data
     - 0.123% (1.33 mV)
     - 0.117% (1.27 mV)
     - 2%

Both analyses are static, fed at the twelve core supply pads, and leave out
the pads' own current. ``IOVDD`` and ``IOVSS`` are not analysed. The own
analysis solves the grid as the sign-off command does (run record "Power
grid", section "Own analysis against the sign-off"), and its func load is
the sign-off's within 0.1% (same record, section "Clock load of the own
analysis"). At 1.0 times it gives 1.266 mV on VDD and 1.189 mV on VSS at the sign-off's
worst nodes, 0.6% and 0.5% above the sign-off. In both modes the worst VDD
node lies beside the SRAM clock buffer ``sram_clock_9`` (1866.0, 1651.9) in
the channel between the SRAMs.

Hand-off views
--------------

``make handoff`` builds every view from the final database of the build.
``make handoff-update`` copies the small views into ``handoff/``, and the
sign-off command's ``rebuilt`` check compares each committed file with the
views just built.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Kept in ``handoff/`` and compared by sign-off
   * - GDS with seal ring and fill
     - ``zsr_chip.gds``
     - no
   * - Final netlist
     - ``zsr_chip.v``
     - no
   * - Parasitics at maximum, nominal and minimum RC
     - ``zsr_chip_max.spef``, ``zsr_chip_nom.spef``, ``zsr_chip_min.spef``
     - no
   * - Abstract with pins and blocked layers
     - ``zsr_chip.lef``
     - yes
   * - Timing models in func mode, one corner each, at that corner's RC
     - ``zsr_chip_slow.lib``, ``zsr_chip_typical.lib``, ``zsr_chip_fast.lib``
     - yes
   * - Constraints of each mode on the final layout
     - ``zsr_chip_func.sdc``, ``zsr_chip_capture.sdc``, ``zsr_chip_shift.sdc``
     - yes
   * - Scan groups and chains with the lockup latches
     - ``scan_chains.txt``, ``scan_chains.def``
     - yes
   * - IR drop maps at 1.25 times the power, func and shift, each rail
     - ``ir_func_VDD.tsv``, ``ir_func_VSS.tsv``, ``ir_shift_VDD.tsv``,
       ``ir_shift_VSS.tsv`` and a ``.png`` of each
     - yes

The three SPEFs come from one extraction of the final layout with the
platform's nominal rules. As in the sign-off command's own parasitics, the
maximum and minimum RC corners scale every capacitance by 1.12 and 0.88
through the file's capacitance unit, and keep the resistance nominal. The
slow Liberty view is timed on ``zsr_chip_max.spef``, the typical view on
``zsr_chip_nom.spef`` and the fast view on ``zsr_chip_min.spef``, each in a
session of its own corner. A board timed flat with the netlist should take
the SPEF that goes with its corner in the same way.

Only func mode has Liberty views. In func mode the chip is timed together
with the front-end on ``link_clk`` and with the host on ``out_clk``, and
their timing needs a model of the chip's paths. In capture and shift the
chip faces a tester alone. The tester sets its own input edges and output
strobes, so it needs only the budgets it must keep on ``test_clk`` (inputs
change 1.0 to 4.0 ns after a rising edge, outputs are settled 1.0 ns before
the next one). Those budgets are in the capture and shift SDC views, and
sign-off times the flat layout against them at all three corners.

``make handoff-readback`` times each Liberty view as the only cell of a board
netlist and compares it with the flat timing of the final layout on the same
SPEF. It passed at all three corners in the release 1.1 run. Against
the sign-off command's timing the views put ``out_data`` later against
``out_clk`` for setup and earlier for hold, so a board timed with them sees
less margin than sign-off does: 80 to 95 ps for setup and 50 to 63 ps for
hold at slow, and under 40 ps at fast. The views are timed with the cell
Liberty that sign-off reads, the flow platform's copy, in which each input pin
has one capacitance. Most of the rest is the pad nets (port, pad pin and bond
pad), which the views keep in the pin and the sign-off extraction leaves out.
The run record "Hand-off views" gives the split.

Release 1.2
-----------

Release 1.2 is release 1.1 with one rule changed: a counter is a hit when it
is at or above ``THRESHOLD``, and the register resets to 1 (specification
"Threshold rule change in release 1.2"). A host that wrote ``T`` to release
1.1 writes ``T + 1`` to release 1.2 for the same hits, and an unconfigured chip
sends the same entries from both. Word 2 of each frame shows 1 after a reset.

The change is an ECO on the release 1.1 layout. Pads, pins, the outline, the
clock tree and the scan chains are those of release 1.1 (sign-off ``frozen``),
and the sign-off slack is the same in every mode and corner, so the pin timing
and the hand-off views of release 1.1 hold for release 1.2. The power and IR
figures above were measured on both layouts and agree to the printed digits.

Release 1.3
-----------

Release 1.3 is release 1.2 signed off again with the standard cells timed on
the kit's own cell Liberty (revision 0.1.4), where releases 1.0 to 1.2 used the
flow platform's copy (0.1.3). Its function, pins, outline, clock tree and scan
chains are those of release 1.2. An ECO took one hold cell out of the path
from the ``host_ready`` pad to its synchronizer (specification "Release 1.3:
the kit's cell Liberty and the timing ECO").

The bond pad outside each pad cell adds 0.12 pF to its pad net (0.085 to
0.155 pF), which no Liberty holds (run record "Pad nets' load"). Release 1.3's
sign-off puts it on every port by ``sdc/pad_load.sdc``, on top of the board's
10 pF at the outputs. The hand-off SPEF of release 1.3 carries it on each pad
net, scaled by the corner like every other capacitance, so the SDC views
leave the file out, and a board that times the chip flat on the SPEF must not
add it again. Earlier hand-off SPEFs gave each pad net 1.62 pF at nominal RC,
almost all of it the extractor counting the bond pad's six plates each to the
substrate.

Release 1.3's views are kept in ``handoff/release-1.3`` under the same names
and are built by ``make r13-handoff`` from its final database, with the kit's
cell Liberty, the technology LEF's cut resistances and each corner's RC.
``make r13-readback`` passed at all three corners: the views agree with the
flat timing within 6.4 ps on the outputs' delay against ``out_clk``, and
against sign-off they read up to 16 ps (setup) and 40 ps (hold) more margin
at slow. The ``-ignore_clock_latency`` bounds are judged on the flat timing:
at slow ``host_ready`` +0.745 ns, ``rst_n`` +0.848 ns and ``link_hold``
+1.722 ns.

.. list-table:: Worst slack in ns, release 1.3 (run record "Timing ECO of release 1.3")
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, flow
     - Setup, flat
     - Hold, sign-off
   * - func, slow
     - +0.397
     - +0.320
     - +0.320
     - +0.322
   * - func, fast
     - +3.212
     - +3.209
     - +3.195
     - +0.107
   * - capture and shift, slow
     - +0.294
     - +0.302
     - +0.289
     - +0.322
   * - capture and shift, fast
     - +4.006
     - +3.990
     - +3.996
     - +0.088

From release 1.2 on, the flop ``u_core/u_config_bank/threshold[0]$_DFFE_PN0P_``
stores the inverse of ``THRESHOLD[0]``, so a tester reads and loads that
position of its chain inverted. Release 1.3's scan description marks it, and
only release 1.3's ``scan_chains.def`` is taken by a DEF reader.

Release 1.3's scan description marks no other flop, yet 42 more shift out the
inverse of their register. Each of these registers resets to 1, and the kit's
scan flops reset only to 0, so the flop holds the inverse and shifts out 0
after a reset. They are listed in the scan errata beside the description in
``handoff/release-1.3`` (``scan_errata.txt``), each with its chain, position
and reset value, and a tester loads and reads them inverted as it does the
threshold bit. The description itself stays as released.

The 150 MHz grade
-----------------

The 150 MHz grade is release 1.2's function on the same die, pads, pin order
and package, laid out from its sources for a 6.666 ns core clock
(specification "The 150 MHz speed grade"). The board, the front-end, the
tester and the supplies see the chip as above, with these differences.

.. list-table::
   :header-rows: 1

   * - Item
     - 137 MHz part
     - 150 MHz grade
   * - ``core_clk`` from its pad
     - 7.299 ns
     - 6.666 ns
   * - ``out_clk``, forwarded at half the core clock
     - 14.598 ns (68.5 MHz)
     - 13.332 ns (75 MHz)
   * - Output words per second
     - 68.5 million
     - 75 million
   * - Latest output change after the launching ``out_clk`` edge, so that
       the host has 6.5 ns of setup
     - 8.098 ns
     - 6.832 ns

At the pins the host samples ``out_data`` and ``out_valid`` on the rising edge
of ``out_clk``. It needs at most 6.5 ns of setup before that edge and 0 ns of
hold after it, with 10 pF of board on each line, exactly as for the 137 MHz
part. The link, ``host_ready``, ``rst_n``, ``link_hold`` and every test-mode
budget are unchanged. On chip the link crossing is held to 6.5 ns, the faster
period rounded down to half a nanosecond.

The grade's views are in ``handoff/grade-150`` under the same names, built by
``make g150-handoff`` from its final database in the timing view of release
1.3 (the kit's cell Liberty, the technology LEF's cut resistances, each
corner's RC, the bond pad's 0.12 pF on each pad net of the SPEF). The SDC views
carry every value resolved at 6.666 ns. The scan description marks
``u_core/u_config_bank/threshold[0]$_DFFE_PN1P_``, which stores the inverse of
``THRESHOLD[0]``: the register resets to 1, and the kit's scan flops only
reset to 0.

The same holds for 42 more flops of the grade, whose registers reset to 1 and
which its scan description leaves unmarked. The scan errata in
``handoff/grade-150`` (``scan_errata.txt``) list them with their chain,
position and reset value, and a tester treats them as the threshold bit.

``make g150-readback`` passed at all three corners. At slow the views agree
with the flat timing within 6.5 ps on the outputs' delay against ``out_clk``,
and the data change 1.34 to 3.82 ns after the rising edge of ``out_clk`` that
launches them, well inside the 6.832 ns before the host's 6.5 ns of setup and
after its 0 ns of hold. The ``-ignore_clock_latency`` bounds, judged on the
flat timing at slow, read +1.621 ns (``host_ready``), +1.053 ns (``rst_n``) and
+1.740 ns (``link_hold``).

.. list-table:: Power of the grade at the slow corner, own analysis (mW)
   :header-rows: 1

   * - Case
     - Standard cells
     - SRAMs
     - Pads
     - Total
   * - Full load at 6.666 ns
     - 8.81
     - 4.46
     - 11.10
     - 24.37
   * - Between frames
     - 1.26
     - 0.73
     - 7.64
     - 9.63
   * - Shift, random data
     - 11.54
     - 1.91
     - 12.18
     - 25.64

Between frames the standard cells take 14.3% of their full-load power,
within the 15% target but closer to it than the 137 MHz part (13.8%), since
the clock tree and the idle registers follow the clock while the workload's
data rate follows the link (full load +7%, between frames +11% against
release 1.3). The sign-off command's power run of the workload at 6.666 ns
gives 24.58 mW, 11.26 mW of it in the pads, and a static IR drop of 0.168%
(1.82 mV) at that power.

Open items and known weaknesses
-------------------------------

- The 150 MHz grade's tightest paths are the test-mode outputs at slow
  (``out_clk`` +0.116 ns in sign-off against the tester's 1.0 ns output
  budget), and its standard-cell power between frames is 14.3% of full load,
  against the 15% target.
- ``host_ready``, ``rst_n`` and ``link_hold`` are bounded only by maximum
  delays that leave out the clock latency. The Liberty views count these arcs
  from the clock pin, so a board that times the chip as a black box sees the
  tree's latency on top (``link_hold`` reads -0.847 ns at slow in release
  1.3's Liberty view and +1.722 ns flat). Release 1.3's read-back judges the
  bounds on the flat timing. Release 1.1's flat timing misses the
  ``host_ready`` bound by 0.103 ns on its 1.62 pF pad nets, and its read-back
  still lists the bounds without judging them.
- Release 1.1's Liberty views read up to 95 ps less port slack than the
  sign-off command, mostly for the 1.62 pF pad nets. Release 1.3's read up to
  16 ps (setup) and 40 ps (hold) more, which the read-back shows and does not
  judge.
- The hand estimate of the bond pad's capacitance is not a field solution,
  and the wiring inside the pad cell from its strip to its devices is in no
  model.
- The 10 pF board load lies above the output pad's Liberty limits (2.1 pF and
  1.2 ns at slow). Sign-off takes the delay from the pad's tables, which reach
  that load, and does not judge the slew at the 19 board-facing pad pins.
- The shift IR figure rests on the own analysis alone, whose shift load is
  set without simulation (random scan data, each group clocked on one
  test-clock edge in four).
- The equivalence checker cannot prove the scan groups' cloned clock gates.
  It reads the netlist with the clones folded back, and the clones are checked
  by structure and by the shift simulation. The sign-off command's own
  equivalence check compares with ``test_mode`` and ``scan_en`` low only.
- The shift guard mutant (``test_mode && scan_en`` stuck at 0 in an SRAM
  wrapper) is caught only by the shift guard bench, which reaches inside the
  design, so it counts in the mutant check and not at a release. The control
  mutant that inverts the start condition of the scanner's threshold load
  survives every run. It is shown equivalent by simulation beside the design
  scanner, with the page writer's part proved (run record "Threshold
  mutant").
- The sign-off crossing check lists, without proving, ``rst_n`` into the
  shift phase counter and ``rst_n`` in the test modes. Testers release
  ``rst_n`` with ``scan_en`` low.
- No run covers the order in which ``VDD`` and ``IOVDD`` come up.

Release 1.5
-----------

Release 1.5 is one die for both parts: the metal change of a new base of the
150 MHz part, signed off at 150 MHz and at 137 MHz (specification "Spare cells
and the metal-only ECO"). The board, the front-end, the tester and the
supplies see it as the 150 MHz grade above at 6.666 ns, and as the 137 MHz part
at 7.299 ns. Two things are new to the host.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 0 (the base)
     - Revision 1 (release 1.5)
   * - Frame word 2 bits [15:12]
     - 0
     - 1
   * - ``SOFT_RESET[2]`` ``FRAME_RESTART``
     - ignored
     - the next frame start is numbered 0

A host tells the two apart from the first frame it receives: bits [15:12] of
word 2 carry the revision, and the CRC covers them. A host that must run with
either revision writes ``FRAME_RESTART`` only once it has read 1 there; at
revision 0 the write is harmless and every frame start adds one. A host of
releases 1.1 to 1.4 that checks word 2 bits [15:12] for zero, or a CRC over
words it rebuilt with zeros there, rejects every frame of revision 1, and must
take the revision as sent. The frame restart is described, with its edge
cases, in the interface specification (section Frame restart).

The views are in ``handoff/release-1.5``: the LEF, Liberty at the three RC
corners on the kit's cell Liberty and the SDC of each mode, at 6.666 ns under
the usual names and at 7.299 ns with the prefix ``137_``. The scan description
holds the restart flop (``spare_c14_flop_1``) in chain 0 of group 2, which is
one flop longer (189), and marks every register that resets to one as shifting
its inverse. The 183 unused spare flops stand in no chain and are listed in
the spare map.


Release 1.6
-----------

Release 1.6 is a new base of the same die, revision 2, with release 1.5's
function (specification "Power recovery"). Its clocks are gated more finely to
cut the core's standard-cell power, and the board, the front-end, the tester
and the supplies see it as release 1.5 at both clocks. Only the revision field
changes at the ports.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 0 (to release 1.4)
     - Revision 1 (release 1.5)
     - Revision 2 (release 1.6)
   * - Frame word 2 bits [15:12]
     - 0
     - 1
     - 2
   * - ``SOFT_RESET[2]`` ``FRAME_RESTART``
     - ignored
     - the next frame start is numbered 0
     - the next frame start is numbered 0

A host tells the three apart from the first frame it receives, by bits [15:12]
of word 2, which the CRC covers. A host written for revision 1 that accepts
any revision from 1 up runs revision 2 unchanged, and one that compares the
field with 1 must accept 2. ``FRAME_RESTART`` is safe to write once the field
reads 1 or more.

The scan description of release 1.6 marks, besides the registers that shift
out their inverse, every flop without a reset as unknown until the chains have
been loaded once, with their count in each chain, so that a tester masks them
on the first unload. Flops behind the new register-level clock gates shift on
their group's edge as every other flop does, and capture loads them only where
their registers load in the function, as before.

The core's standard-cell power at the slow corner, from the project's own
analysis of the sustained workload and of the idle run, falls as follows. The
module's cooling, sized on release 1.5's figures, has that much more margin,
and the SRAM macros' power falls further, since their clocks stand still when
no page is accessed.

.. list-table::
   :header-rows: 1

   * - Standard cells, slow corner
     - Release 1.5, 150 MHz
     - Release 1.6, 150 MHz
     - Release 1.5, 137 MHz
     - Release 1.6, 137 MHz
   * - Full load
     - 9.205 mW
     - 7.134 mW
     - 8.796 mW
     - 6.923 mW
   * - Between frames
     - 1.294 mW
     - 0.720 mW
     - 1.196 mW
     - 0.671 mW
   * - SRAM macros, full load
     - 4.456 mW
     - 0.530 mW
     - 4.373 mW
     - 0.545 mW

The views are in ``handoff/release-1.6``: the LEF, Liberty at the three RC
corners on the kit's cell Liberty and the SDC of each mode, at 6.666 ns under
the usual names and at 7.299 ns with the prefix ``137_``, the scan description,
the IR maps, the spare map, the clock tree report and the power breakdown at
both clocks.

Release 1.7
-----------

Release 1.7 is release 1.6 laid out again with one change at the pins: a
``CORE_RESET`` clears ``out_valid`` and ``out_data`` only at a rising edge of
``out_clk``, as the interface specification (Output timing, Resets) states.
Everything else the board, the front-end, the host and the tester see is
release 1.6's, revision 2 included, so a host cannot tell the two releases
apart from the frames. A host that ignores the last sample before a core reset
works with both.

.. list-table::
   :header-rows: 1

   * - Slow corner, own analysis
     - Release 1.6, 150 MHz
     - Release 1.7, 150 MHz
     - Release 1.6, 137 MHz
     - Release 1.7, 137 MHz
   * - Standard cells, full load
     - 7.134 mW
     - 7.141 mW
     - 6.923 mW
     - 6.929 mW
   * - Standard cells, between frames
     - 0.720 mW
     - 0.783 mW
     - 0.671 mW
     - 0.730 mW
   * - SRAM macros, full load
     - 0.530 mW
     - 0.530 mW
     - 0.545 mW
     - 0.545 mW
   * - Shift with random fill, cells and macros
     - 11.96 and 1.91 mW
     - 11.84 and 1.91 mW
     - the same
     - the same
   * - Static IR drop at 1.25 times, shift, VDD and VSS
     - 0.178% and 0.181%
     - 0.147% and 0.147%
     - the same
     - the same

Release 1.6's shift figures are those of the corrected analysis, which counts
the page trees and the SRAM clock pins at the test clock's rate in shift. The
analysis that went with release 1.6 counted them at a quarter of it (11.79 and
1.36 mW, 0.145% and 0.179%), and ``handoff/release-1.6`` now holds the
corrected shift IR maps. The views of release 1.7 are in
``handoff/release-1.7``, under the names of release 1.6's.
