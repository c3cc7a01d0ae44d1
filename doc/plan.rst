Rawlinsa-ZSR design plan
========================

Rawlinsa-ZSR is a zero-suppressed readout chip for a photon-counting pixel
front-end. It takes each detector frame's 12-bit counters over a 24-lane link,
buffers them a page of 4,096 at a time in SRAM, keeps the counters above a
threshold and sends them to the host as run-length coded frames. It is built
flat in IHP SG13G2 as one level, ``zsr_chip``, with 71 pads, a seal ring and
fill. The core clock is 137 MHz (7.299 ns). The pins, the link protocol, the
registers and the output format are given in the interface specification. This
plan gives the structure and the sizes behind it.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``link_receiver``
     - ``link_clk``
     - Captures the lanes, trains the per-lane delays, parses bursts, and
       writes data and configuration words into the link FIFO
   * - ``link_fifo``
     - both
     - Eight-word asynchronous FIFO with Gray pointers behind synchronizers.
       Each word is 26 bits: kind, frame start and the 24-bit payload
   * - ``config_bank``
     - ``core_clk``
     - The registers of the interface specification and the soft reset
       stretchers. Reset only by ``rst_n``
   * - ``page_writer``
     - ``core_clk``
     - Reads the FIFO every cycle, applies configuration words, packs 16
       counters into a 192-bit word and writes it into the filling input page.
       Owns the input page flags, drives ``link_hold``, and copies the settings
       into the page's record when the page opens
   * - ``scanner``
     - ``core_clk``
     - Reads the full input page one word at a time, compares each counter
       with the page's threshold, and counts the hits of each group
   * - ``compactor``
     - ``core_clk``
     - Prefix sum over the hit flags, compaction network and entry window.
       Writes eight-entry lines into the open output page
   * - ``run_length_coder``
     - ``core_clk``
     - Reads a closed output page and sends its frame at half the core clock
   * - ``input_bank``, ``output_bank``
     - ``core_clk``
     - Six SRAM wrappers each, with the address and control of each page's
       three macros chosen by the page's owner
   * - ``test_control``
     - ``test_clk``
     - Phase counter and the four scan group enables

The SRAM is ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (256 words of 64 bits,
784.48 by 118.78 um). There are twelve of them. An input page is three macros
side by side, so one 192-bit word holds 16 counters and 256 words hold 4,096.
An output page is also three macros, and one 192-bit line holds eight 24-bit
entries ``{address[11:0], count[11:0]}`` with entry ``j`` in bits
``[24j+23:24j]``. A page of 256 lines holds 2,048 entries. The three macros of
a page always share address and control.

The wrapper ``sram_256x64`` ties the BIST pins low, ``A_DLY`` and every
``A_BM`` bit high, and registers ``A_DOUT`` in flops that the layout places at
the macro's pins. In shift mode it holds ``A_MEN`` low so that random scan
data starts no access.

Page ownership
--------------

Both page pairs are used strictly in turn, 0, 1, 0, 1, so pages leave in the
order in which they arrived.

An input page is free, filling, full or scanning. The page writer opens the
next page in turn when the first counter of a page leaves the FIFO and that
page is free, and copies the settings into its record: threshold, output
options, frame number, page index and whether it is the last page of the frame.
It marks the page full after the last of its 256 words is written. The scanner
takes full pages in turn and frees a page after its last word has passed the
compare stage, so that the page writer may overwrite it while the rest of the
pipeline drains.

An output page is empty, open or closed. The compactor opens the next page in
turn when it is empty, closes it with its entry count and the input page's
record, and hands it to the coder, which empties it after the frame's last
word has left.

The settings record travels with the page from the page writer to the scanner,
the compactor and the coder. A configuration word changes the register bank at
once, but a page in flight keeps its own copy.

Scanner and compactor pipeline
------------------------------

The scanner reads ``SCAN_WIDTH`` counters a cycle. ``SCAN_WIDTH`` is a package
parameter of 16 or 8. At 16 it reads a word every cycle. At 8 it reads a word
every second cycle and passes one half of it in each cycle. The stages, counted
in core cycles from the edge that registers the read address in the SRAM, are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - SRAM read
   * - 1
     - ``A_DOUT`` registered at the macro
   * - 2
     - Page select, threshold compare, hit count of the group
   * - 3
     - Prefix sum of the hit flags
   * - 4
     - Compaction: hit entries packed to the low positions
   * - 5
     - Window merge and fill count
   * - 6
     - Line written into the output page

The compaction stage takes at most eight entries a cycle. At ``SCAN_WIDTH`` 16 a
group with more than eight hits is split: the compare stage keeps the word and
passes its second half in the next cycle. The reads already in flight behind it
are discarded and those words are read again in order, so entries always leave
in address order. A split costs two cycles, and a page without such groups
takes exactly 256 cycles from its first read to its last.

The entry window holds up to 15 entries, the most that can be left over (seven)
plus one half word (eight). Its fill count is the only one-cycle loop. Each
cycle the window writes its first eight entries to the current line of the open
output page if they changed. A full line is written at once and the line
address advances. A partial line is written in the next cycle, whether or not
new entries arrive, and written again when later entries complete it. An entry
therefore never waits for later hits, and every hit reaches the output page
within 8 cycles of the read that delivered it: six stages, one for a split and
one for a leftover line.

The scanner is gated by credit, so no stage stalls after a read. The first
read of an input page waits until the compactor has opened an empty output
page. Later reads go only while the open output page has room for 16 entries
for every read in flight plus 16 more. When the room runs out, reads pause, the
pipeline drains, and the compactor closes the page with ``CONT`` and continues
the input page in the next output page once it is empty. As the room shrinks
the reads slow down to one in flight, and the page is closed only when fewer
than 16 entries of room are left with words still to read. An input page whose
first 4,080 counters hold more than 2,032 hits therefore gives two frames, and
any other never does.

Throughput
~~~~~~~~~~

A page without split groups takes 4,096 / ``SCAN_WIDTH`` cycles, 256 at 16.
The link delivers a page every 2,048 link cycles, or 2,806 core cycles, so the
scanner has ten times the rate it needs. The output sends a 16-bit word every
two core cycles. A page of 2,048 hits in the long form takes 4,101 words and
8,202 core cycles, so dense traffic backs up through the pages to
``link_hold``. That is by design.

The testbench prints ``FIGURE page_cycles N``, the longest page from first read
to last read among the workload's pages in which no group has more than half
its counters hit, ``FIGURE dense_page_cycles N`` for the others, and
``FIGURE scan_width W``. The goal is ``page_cycles * scan_width`` of at most
4,096.

Flow control
------------

``link_hold`` is registered in the core domain and rises when the room falls
below 256 counters. After it rises at the pin, the front-end may still start
bursts for 8 link cycles and complete the one in progress, at most 72 data
words. Before the page writer, up to 5 words sit in the receiver, 8 in the
FIFO and 2 in the synchronizers and the output register. The worst case is
87 words, 174 counters, so 256 counters leave 82 spare.

``host_ready`` passes through a two-flop synchronizer. The coder looks at the
synchronized value before it starts each word, so after a fall at the pin the
output register and the synchronizer can still release at most 4 words, which
is what the interface specification allows.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 7.299 ns
     - func
   * - ``link_clk``
     - pad ``link_clk``
     - 10.0 ns
     - func
   * - ``out_clk``
     - ``core_clk`` divided by two, forwarded on port ``out_clk``
     - 14.598 ns
     - func
   * - ``test_clk``
     - pad ``test_clk``
     - 10.0 ns
     - capture, shift

The two clock roots are ``clock_mux`` wrappers that select ``test_clk`` when
``test_mode`` is high. Each unit has one ``clock_gate`` (``sg13g2_slgcp_1``)
straight off its root. ``GATE`` is the unit's activity enable, low in test
modes, and ``SCE`` is the scan group enable ``test_mode & (!scan_en |
phase == g)``. The RTL connects group 0. Between frames every core unit gate is
closed, which is what keeps standard-cell power between frames under 15% of
full load.

``rst_n`` is released through one ``reset_sync`` per clock domain. The link FIFO
takes the OR of both domains' raw resets on each side, so both pointers clear
together. The soft resets come from ``config_bank`` flops. In test modes the
synchronizers are bypassed and the soft resets are masked, because their flops
hold random data in shift.

Every clock has 0.25 ns setup and 0.05 ns hold uncertainty. There are no
generated clocks on clock gates, so in shift the timer checks every group at
the full test clock rate, which is conservative.

Output timing
~~~~~~~~~~~~~

``out_clk`` and the data leave through matched pads, which take 4.27 ns rising
and 4.05 ns falling into 10 pF at the slow corner. The output registers launch
on the core edge at which ``out_clk`` rises, from flops enabled on that phase,
and the host samples one ``out_clk`` period later. Their asynchronous clear is
the chip reset, and a core reset clears them synchronously on that phase, so
no core edge of the other phase reaches the pins. Timed against the forwarded
clock with its 6.5 ns output budget, this is a multicycle of two core periods
for setup and one for hold. A testbench assertion checks that the output flops
change only on that phase, through core resets too, and a timing check on the
final netlist finds no other start of a path to these pins. Hold at the host is met by about 0.9 ns (slow) of
delay ahead of the data pads, which the layout flow adds.

Test
----

Every flop but the phase counter, the synchronizer stages and the reset
synchronizer stages is a scan flop. Those few stay on the ungated roots, and
every scan flop sits behind a group gate. After the first global placement the
flow clones every unit gate into four, assigns the unit's flops to four groups
balanced by count and compact in space, reconnects their clock pins, and
stitches each group's four chains in placement order. Each group holds a
quarter of the scan flops within 5%. The first synthesis has about 2,950 flops
(see Sizes and margins), which gives four groups of about 740 and chains of
about 185.

This is the length-balanced, separately gated segmentation and the
nearest-neighbour stitching described in "Scan Segmentation Approach to
Magnify Detection Sensitivity for Tiny Hardware Trojan" (slides on scan chain
repartitioning and scan chain segmentation), used here only to cut the shift
current. The partitioning of "A New Testing Method for Hardware Trojan
Detection" (section 2) is the background for balancing the groups by count and
place. Neither paper's detection method is part of this chip.

Sizes and margins
-----------------

The first synthesis at ``SCAN_WIDTH`` 16 gives about 12,200 standard cells
with 2,967 flops and 0.22 mm2 of cell area, against 10,300 cells at width 8.
Both are far below the 30,000 placed cells that the plan first estimated, so
the scanner stays at 16, the width nearest that figure. Scan replacement adds
about 15 um2 a flop, and the tree and repair another 15 to 20%, so the placed
cell area comes to about 0.3 mm2.

At 50% utilization the synthesized netlist (229,338 um2 of cells) and the
twelve macros (1,118,166 um2) give a core of 1,641.7 um, which rounds up to
1,644.3 um on the row grid (49.8%). The macro arrangement in Floorplan fits
inside that core. The die is set by the pad ring, not by the core. The east
side holds 23 pads of 80 um (1,840 um) between two 180 um corners. The kit's
VDD and IOVDD pads carry TopVia2 0.5 um and contacts 0.085 um from their sides,
so where one abuts another pad the GDS breaks TV2.b (1.06 um) or Cnt.b. A 1 um
I/O filler therefore sits between a VDD or IOVDD pad and each pad beside it,
which adds two to the east side (``out_data[15]``, VDD, IOVDD) for 1,842 um.
Each side of the ring sits 130 um inside the die edge (the 70 um bond pads and
the 60 um that the bond pad openings keep from the seal ring), so the ring
needs 1,842 + 2 x 180 + 2 x 130 = 2,462 um. The core with its 50 um clearance
to the pads would need only 1,644 + 2 x (130 + 180 + 50) = 2,364 um, so the
ring sets the die. Its margin is rounded up to the row grid (3.78 um) on each
side, which gives 2,468.3 um square (6.09 mm2) with the core in its middle.

A 90 um channel between two pin edges holds 187 vertical tracks on Metal2 and
as many on Metal4 at 0.48 um. Each macro has 64 data inputs, 64 data
outputs, 8 address bits and 4 control pins. The two macros of a pair share
their write data, and the read data of both pages can be selected inside the
channel, so 120 to 180 nets leave a channel at its mouth in the placed layout.
Global routing keeps 40% of the Metal2 tracks and 85% of the Metal4 tracks for
signals, about 235 tracks across a mouth. The bit-mask and BIST pins are tied
by tie cells next to the pins, inside the channel.

.. list-table:: SRAM clock advance
   :header-rows: 1

   * - Corner
     - Read access
     - Data hold
     - Planned advance
     - Measured advance
   * - slow 1.08 V 125 C
     - 5.22 ns
     - 1.05 ns
     - 0.9 to 1.0 ns
     - 0.90 ns
   * - typical 1.2 V 25 C
     - 3.11 ns
     - about 0.6 ns
     - about 0.6 ns
     - 0.57 ns
   * - fast 1.32 V -40 C
     - 1.91 ns
     - 0.41 ns
     - about 0.35 ns
     - 0.38 ns

The SRAM clock pins hang on a tree of their own off the root, and three
buffers ahead of the register trees make the advance. It is built from the
same buffer stages at every corner, so it shrinks with the cell delays. The
remaining hold on the SRAM inputs is padded. The measured figures are those of
the routed layout at commit beea6ed.

Outputs leave on the core edge at which ``out_clk`` rises. ``out_clk`` and the
data pads have matched delays of 4.27 ns rising and 4.05 ns falling at the slow
corner, so at the pins the data trails ``out_clk`` by the clock-to-output and
wire delay of its register, under 1 ns. The host samples at the next rising
edge, 14.598 ns later. The output delay of 6.5 ns is the host's need ahead of
that edge, so the data must settle within 8.1 ns of the launching edge, which
leaves about 7 ns of setup margin. Hold is measured at the launching edge
itself, which the multicycle of one hold period selects, and needs the data to
trail ``out_clk`` at the pins. About 0.9 ns of delay ahead of the data pads
keeps that true at both corners.

The hold buffers may take 8% of the cell area, about 24,000 um2, or roughly
1,600 delay cells of the kit's smallest delay gate.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - North (11)
     - ``core_clk``, ``test_clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - West (22)
     - ``link_clk``, ``link_frame``, ``link_data[15:0]``
     - VDD, VSS, IOVDD, IOVSS
   * - South (15)
     - ``link_data[23:16]``, ``link_hold`` at the west end
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - East (23)
     - ``out_clk``, ``out_valid``, ``out_data[15:0]``, ``host_ready``
     - VDD, VSS, IOVDD, IOVSS

That is 51 signal pads and 20 supply pads. The core is 1,644.3 um and the die
2,468.3 um square, as derived in Sizes and margins. The south side has its
nine link pads at its west end and its supply pads east of them.

Metal5 runs horizontally, and the macros block Metal1 to Metal4, so every
channel must open straight onto the logic. Ten macros stand upright
(118.78 um wide, 784.48 um tall) in five face-to-face pairs with a 90 um
vertical channel between their pin edges. The pairs are 327.6 um wide and
fill the north edge of the core (5 x 327.6 = 1,638 um), with every channel
opening south onto a logic band about 740 um tall. The input pages take the
three western pairs, near the link pads. The output pages take the two eastern
pairs for their first two columns, and the third column of both pages lies
along the south edge (784.48 um wide, 118.78 um tall, turned so that its pins
face north into the band). The two lying macros are pushed east, 10 um apart,
which leaves a 64 um lane at the west end of the south edge for the wires from
the south link pads. ``link_receiver`` and ``page_writer`` sit in the west of
the band, ``scanner`` and ``compactor`` under the mouths between the input and
output pairs, and ``run_length_coder`` in the east near the output pads.

Two other arrangements were weighed. The earlier one stacked an input block of
three pairs in the north-west corner above an output block in the south-east,
with the mouths facing each other, and needs a 1,799 um core (41.5%). Lying
macros in face-to-face pairs along the north and south edges would open their
channels toward the core's east and west edges, where there is no logic. The
chosen arrangement is the only one that keeps every pin edge facing logic or a
channel inside a 50% core.

Macros keep a 20 um halo. A soft blockage 40 um deep in front of each mouth
keeps the placer from crowding it with logic, since every wire of the pair
passes there.

Power grid
----------

Standard cells take Metal1 rails. An upright SRAM has its supply pins as
Metal4 bars lying across it, and a Metal5 strap runs along every one of them,
in four groups that follow the bar pitch of the macro's two halves, so that
every bar gets its vias. A lying SRAM has its bars upright, and six pairs of
Metal5 straps run across it. TopMetal1 straps run vertically in VDD and VSS
pairs at a 54.6 um pitch, a sixth of a pair's width, so that a strap pair runs
down the middle of every channel and feeds its rails directly. A TopMetal2 mesh
runs horizontally, fed from a core ring. Each of the twelve core supply pads
has its own TopMetal strap to the side of the ring that faces it. Where two
TopMetal2 lines wider than 5 um run side by side for more than 50 um, they
keep 5 um apart. The via stacks from the rails up to TopMetal1 are four cuts
wide, because a full 5 um stack blocks ten vertical tracks on each of Metal2
to Metal5 where a strap crosses a channel. Signals route on Metal1 to Metal5.

Static IR drop must stay within 2% per rail at 1.25 times the workload's power,
which is 1.6% at the workload's own power. Shift with random fill, every unit
gate forced open as in shift and the macros idle, is analysed on the final
layout by a project script.

SRAM timing
-----------

The read access is 5.22 ns at the slow corner, 3.11 ns at typical and 1.91 ns
at fast. The SRAM clock pins are fed from the root ahead of the register
tree, about 0.9 to 1.0 ns early at the slow corner, which gives the read path
time and covers most of the hold requirement of the data and address pins
(1.05 ns and 0.85 ns at slow, 0.41 ns and 0.34 ns at fast). The rest is padded
within the budget of 8% of cell area for hold buffers.
