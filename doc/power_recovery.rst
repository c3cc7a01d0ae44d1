Power recovery
==============

Release 1.6 is a new base of the same die, revision 2. Its RTL carries
release 1.5's function, the frame restart included, together with clock
changes that cut the standard-cell power, and revision 2 in the revision
field's tie cells. It is laid out by the grade's stages with spare cells, as
release 1.5's base was, and signed off at 150 MHz under the grade's limits and
at 137 MHz under the 137 MHz part's. The interface stays as it is, but for
the revision in frame word 2.

Release 1.5's base draws 1.294 mW in its standard cells between frames at
150 MHz, 14.05% of its 9.205 mW at full load, close to the 15% target. Most of
that floor is clock that runs ahead of the unit gates, and a large share of
the full load is the clock of registers that seldom load. Release 1.6 takes
15% off both figures.

.. list-table:: Standard-cell power at the slow corner, own analysis
   :header-rows: 1

   * - Figure
     - Release 1.5's base, 150 MHz
     - Release 1.6
   * - Full load (``test=workload``)
     - 9.205 mW
     - at most 7.82 mW at 150 MHz
   * - Between frames (``test=idle``)
     - 1.294 mW
     - at most 1.100 mW at 150 MHz
   * - Between frames over full load
     - 14.05%
     - at most 15% at 150 MHz and at 137 MHz
   * - SRAM macros, full load and between frames
     - 4.456 and 0.733 mW
     - reported beside the standard cells

Where the power goes
--------------------

The figures in this section are those of the first breakdown, made on release
1.5's base at 150 MHz and the slow corner with the project's power analysis of
the sustained workload and of the idle run.

Between frames every unit gate is closed, so what remains is the clock above
the gates, the ungated flops and leakage.

.. list-table:: Between frames, largest items
   :header-rows: 1

   * - Item
     - mW
   * - Core root clock tree, the tree that the tree builder put on the core
       root net to balance the unit gates, spread over the die, with the
       ungated synchronizer and reset flops (17 leaves, up to 6 levels)
     - about 0.43
   * - SRAM clock tree (the ``sram_clock`` buffers and their root)
     - 0.355
   * - The four root delay buffers ``register_clock_delay_0`` to ``_3``
     - 0.084
   * - Link root clock tree
     - 0.076
   * - Core and link clock pad trees
     - about 0.05
   * - Link FIFO pointer synchronizers and the other ungated flops
     - about 0.1
   * - Clock pins of the unit clock gates
     - 0.042
   * - Clock divider
     - 0.021
   * - Root multiplexers
     - 0.014
   * - Leakage of the spare cells
     - 0.0012
   * - Everything else, by difference
     - about 0.12

The unit gates and their clones stood beside their root multiplexer after
placement, but the tree builder moved them back toward their sinks, and the
core root tree followed them over the die.

At full load the standard cells split into 4.93 mW of registers, 2.79 mW of
clock tree buffers and 1.0 mW of combinational logic. The clock tree buffers
are mostly the page writer's trees (about 0.75 mW), the link receiver's
(about 0.5 mW), the core root tree (0.43 mW) and the SRAM clock tree
(0.36 mW).

.. list-table:: Full load, largest registers
   :header-rows: 1

   * - Register
     - Flops
     - Loads
     - mW
   * - ``u_page_writer`` ``page_write_data``
     - 192
     - each 24-bit slot on one pair in eight
     - 0.84
   * - ``u_link_fifo`` ``words``
     - 208
     - each 26-bit word on one write in eight
     - 0.63
   * - ``u_link_receiver`` ``lane_taps``
     - 96
     - on every cycle of its unit
     - 0.46
   * - ``u_page_writer`` ``page_record``
     - 64
     - each record once a page
     - 0.30
   * - ``u_compactor`` window
     - 360
     - while the compactor works
     - 0.20
   * - ``u_page_writer`` ``in_word``
     - 26
     - on each FIFO read
     - 0.16

The page writer's and the link FIFO's registers take their unit's clock on
every cycle in which the unit's gate is open, while they load on few of them.

Changes
-------

SRAM page clock gates
~~~~~~~~~~~~~~~~~~~~~

Each page of three macros gets its own clock gate, the kit's
``sg13g2_slgcp_1`` in the ``clock_gate`` wrapper, four in all.

.. list-table::
   :header-rows: 1

   * - Gate
     - Macros
   * - ``u_core/u_input_bank/u_page0_clock_gate``
     - input page 0
   * - ``u_core/u_input_bank/u_page1_clock_gate``
     - input page 1
   * - ``u_core/u_output_bank/u_page0_clock_gate``
     - output page 0
   * - ``u_core/u_output_bank/u_page1_clock_gate``
     - output page 1

``GATE`` is the page's macro enable, high in a cycle in which the page is
written or read. ``SCE`` is ``test_mode``, so both test modes hold the four
gates open. In shift the wrapper still holds ``A_MEN`` low, as before. A macro
makes no access in a cycle whose enable is low, so the edge it no longer gets
changes neither its content nor its output, and ``A_DOUT`` keeps the last word
read. The read data registers keep their unit's clock.

In the layout the page gates leave the root net while the register trees are
built, as the SRAM clock pins did in release 1.5, and then join the root
multiplexer's output beside the multiplexer. Below each gate sit two buffers,
one at the gate that drives the wire from the root and one beside the page's
three macros that drives their clock pins. Between frames no page is accessed, so the SRAM
clock trees and the macros' clock pins stand still, and only the short net
from the multiplexer to the four gates runs.

Unit gates held at the root
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit gates and their per-group clones are placed beside their root
multiplexer, as in release 1.5, and are now held there while the tree builder
runs, which would otherwise move them back toward their sinks. The ungated
root net is then short, and the wire to each group runs below its gate, where
it stops between frames.

Register delay below the core unit gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.5 the SRAM clock's lead came from four buffers at the root,
ahead of every register. They ran between frames, and they also delayed the
divider and ``out_clk``. Release 1.6 puts the delay below the core unit gates
instead. The clock tree stage inserts one delay cell
(``sg13g2_dlygate4sd1_1``) behind each gate and clone of ``page_writer``,
``config_bank``, ``scanner``, ``compactor`` and ``run_length_coder``, 20 gates
in all, one round at a time, until the SRAM clock leads the mean core register
by 0.9 to 1.0 ns at the slow corner. Every register's latency, and with it
the scan outputs' paths in capture and shift, grows with the lead, so each
round takes the cell (``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_4`` or
``sg13g2_buf_2``) whose last measured step lands the lead nearest the middle
of its range, and rounds go on inside the range while one brings the lead
nearer the middle. The first round's step is not kept as the cell's, because
it also takes each tree's load off its gate. The routed layout reads the lead
higher than the tree stage's placement estimate, mostly from the page trees'
long wires: 0.10 to 0.11 ns on release 1.6's netlist and 0.06 ns on release
1.7's. The rounds aim lower by the gain of the netlist being laid out (0.84 to
0.94 ns on placement for release 1.7), and a check of the final clock report
holds the routed lead to 0.9 to 1.0 ns. The link domain and the divider take
none. On release 1.6 a dlygate and a ``buf_4`` gave 0.846 ns on placement and
0.935 ns routed, and on release 1.7 a ``buf_4`` and a ``buf_2`` gave 0.916 ns
and 0.999 ns.

The divider, whose gate is open whenever the core clock runs, and the
synchronizers now clock about 0.9 ns before the delayed units. Paths from them
into the delayed units, such as the divider's ``out_phase`` into the coder and
the scan paths that leave the divider flop, need hold delay, which the flow's
hold repair adds. The scan stitch ends a chain on the divider flop, so that
no later flop of the chain shifts from it. Removal at the delayed registers is
met as hold is: the configuration bank's reset, which comes from its
synchronizer through a multiplexer and one buffer, is padded by hold repair.
Every register behind a core unit gate now clocks later than in release 1.5,
in capture and shift too, and the last flop of each chain drives its scan
output through a 4.5 ns pad into 10 pF within the tester's 10 ns. The tree
builder left the root multiplexers' test inputs five buffers (1.0 ns) from the
test clock's pad, because it balances the two phase flops against every
register behind the multiplexers. The clock tree stage therefore takes the
test clock to each multiplexer through one buffer beside the pad and one beside
the multiplexer, and removes the tree's branches to them, so that every
register clocks about 0.4 ns earlier in the test modes. The phase flops keep
their balanced branch, so their enables still change after the gates' edges.
The link registers take no register delay, yet in the test modes they clock on
the same test clock as the delayed core units, and the port registers'
arrivals must stay within 0.5 ns of their mean. Delay cells on the link
multiplexer's test input, which runs in the test modes alone, bring the
earliest link register within 0.35 ns of the mean at slow.
Note that ``out_clk`` no longer
passes the delay either, so its port path in capture and shift, the grade's
tightest (+0.113 ns on release 1.5's base), loses that much clock latency.

Register-level clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that load on few cycles get clock gates of their own in the RTL,
each a ``clock_gate`` below its unit's gate. ``GATE`` is the registers' own
load condition and ``SCE`` is ``scan_shift`` (``test_mode && scan_en``).
``page_record`` keeps its asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - ``GATE``
     - Unit gate above
     - Share of workload cycles open
   * - ``u_core/u_link_fifo/g_word[w].u_word_gate``, w = 0 to 7
     - ``words[w]``, 26 bits each
     - ``write_accept && write_binary[2:0] == w``
     - ``link_receiver``
     - 11.5% of link clock cycles each
   * - ``u_core/u_page_writer/u_in_word_gate``
     - ``in_word``, 26 bits
     - ``fifo_read``
     - ``page_writer``
     - 61.3%
   * - ``u_core/u_page_writer/g_slot[s].u_slot_gate``, s = 0 to 7
     - ``page_write_data[24s +: 24]``
     - ``pair_store && slot == s``
     - ``page_writer``
     - 7.7% each
   * - ``u_core/u_page_writer/g_record[p].u_record_gate``, p = 0 and 1
     - ``page_record[p]``, 32 bits each
     - ``open_pending && fill_page == p``
     - ``page_writer``
     - 0.01% each

The last column is the share of the workload run's time in which the gate's
enable is high, read from that run's activity on the final netlist
(``gate_share.tsv`` in the hand-off). The input pages' gates are open in 7.7%
of the cycles and the output pages' in 1.6%.

In shift ``scan_shift`` holds every register-level gate open, so every flop
behind one clocks on its group's edge, as every flop did in release 1.5, and
the shift IR analysis still has every clock gate open. In capture the gates
keep their load conditions, so a capture loads exactly what the registers'
enables loaded in release 1.5 (a gate held open by ``test_mode`` would load
the input word and the packing slots on every capture edge, which release
1.5's test-mode run sees). The scan stitch clones these gates by scan group. A
gate serves the first group that gets its flops, and a clone with the same
``GATE`` and ``SCE``, on that group's unit clock, serves each other group.
Gates are found by their whole name, which holds brackets. The 19 gates of the
RTL take 32 clones in the base.

No data gating
~~~~~~~~~~~~~~

Release 1.6 gates no data. The breakdown shows no bus toggling behind an
open gate, while its value is unused, that a hold keyed on its stage's valid
would save. A hold of the compactor's crossbar on the scanner's valid would
repeat the compactor's gate enable, and a hold at page level would break the
eight-cycle bound, since a page's last words are still in the pipeline after
its last read.

Sizing
~~~~~~

After the last full repair, in the clock tree stage, logic cells on paths with
slack are downsized. A cell whose pins all have the 1.0 ns fix allowance above
the setup repair margin (1.075 ns) and 50 ps more takes the next smaller drive
of its kind, and keeps it only if its pins still have 1.075 ns and its output
slew stays under 1.0 ns. Clock cells, delay and hold cells, flops, spares,
dont_touch cells and untimed cells keep their size. The stage reports the slack
distribution at every flop's D pin before and after, and the area removed, and
stops on any flop that had 1.075 ns and lost it. The timing engine's own power
recovery, at a margin of 1.075 ns, resized nothing, because the design's worst
path is below that margin.

Revision 2
~~~~~~~~~~

Revision 2 is binary 0010 on the four tie cells of the revision field
(specification "Spare cells and the metal-only ECO", section Revision field).
``u_core/u_revision_1`` is a high tie and the other three are low ties. Each
has a tie cell of the other value beside it, as in release 1.5's base, so a
later revision is again a change of metal.

.. list-table::
   :header-rows: 1

   * - Frame word 2, bits [15:12]
     - Chip
   * - 0
     - releases up to 1.4
   * - 1
     - release 1.5 (the metal ECO)
   * - 2
     - release 1.6

Revision 2 has ``FRAME_RESTART`` as revision 1 has, so a host that writes it
only after reading 1 in word 2 must take 2 as well.

Expected gains
--------------

.. list-table:: What each change acts on, from the first breakdown at 150 MHz
   :header-rows: 1

   * - Change
     - Between frames
     - Full load
   * - SRAM page gates
     - the SRAM clock tree's 0.355 mW, less the four gates' clock pins
       (a few microwatts, from the unit gates' 0.042 mW), and the macros'
       clock pins out of their 0.733 mW
     - most of the SRAM clock tree's 0.36 mW, since an input page is written
       256 times and read 256 times in two link pages (6,144 core cycles)
   * - Unit gates held at the root
     - most of the core root tree's 0.43 mW, all but the net beside the
       multiplexer and the branch to the ungated flops
     - the part of that tree now below the gates, in the cycles they are
       closed
   * - Register delay below the gates
     - the root delay buffers' 0.084 mW
     - little, because the delay cells run while their gates are open
   * - Register-level gates
     - none, since their unit gates are closed already
     - of the 1.93 mW of the registers behind them, the clock pins' share in
       the cycles each gate is closed
   * - Sizing
     - little
     - in proportion to the area removed

Between frames the first three changes act on up to 0.87 mW of the 1.294 mW
floor, where the target needs 0.194 mW, so the page gates alone would meet
it. At full load the target needs 1.385 mW, and it rests mainly on the
register-level gates and the page gates. The words, the slots and the records
load on one cycle in eight or fewer of those their unit's gate is open, so most
of their clock is saved, while ``in_word`` saves only the cycles without a
FIFO read. The macros' own figure is not split by the breakdown, so their gain
is left to the measurement.

What stays
----------

Die, pad ring, pin order, package, the twelve macros and their places, the
power grid, every timing, IR and hold buffer target, and the repair margins of
the grade (specification "The 150 MHz speed grade", section How the grade is
laid out) stay as in release 1.5's base. The function changes in nothing but
the revision. Release 1.5's bench runs unchanged with ``+revision=2`` on the
RTL and on the final netlist, and release 1.2's bench fails on release 1.6
only for the revision and the CRC over it, as it does on release 1.5.

Scan
~~~~

The scan plan is that of the design plan (section Test): four groups of four
chains behind the group gates, staggered shift, chains stitched in placement
order, and every group within 5% of a quarter of the scan flops. Every gate
that release 1.6 adds is held open in shift, the page gates by ``test_mode``
and the register-level gates by ``scan_shift``, so the stagger comes from the
group gates alone, and a flop behind a register-level gate shifts on the
edge of the group gate above it and counts in that group. The shift IR case,
every gate open as in shift with the macros idle (design plan, section Power
grid), is therefore still what shift does. The page gates, open in shift, give
the macros' clock pins the test clock as the root did in release 1.5. The
shift power analysis therefore gives each gate the rate that its ``SCE`` gives
it: a group gate passes one test clock edge in four (25 MHz), a page gate every
edge (100 MHz, so the page trees and the twelve ``A_CLK`` pins switch at the
test clock's rate), and a register-level gate the rate of the group gate above
it. The analysis stops on a gate that it cannot class or whose output reads
another rate. The delay cells sit below the group gates and run on their
group's edge. The core
units still clock about a nanosecond after the link root, so the lockup latch
after the link root's flops at the head of each chain stays.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The advance is measured with the page gates in place, so their delay is part
of what the delay rounds make up. Before the tree, placement still times the
SRAM clock pins with the planned 0.9 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Read access
     - Data hold
     - Advance
   * - slow 1.08 V 125 C
     - 5.22 ns
     - 1.05 ns
     - 0.9 to 1.0 ns, set by the delay rounds (0.999 ns routed)
   * - typical 1.2 V 25 C
     - 3.11 ns
     - about 0.6 ns
     - 0.619 ns routed, from the clock tree report
   * - fast 1.32 V -40 C
     - 1.91 ns
     - 0.41 ns
     - 0.414 ns routed, from the clock tree report

The advance is made of cells, so it shrinks with the cell delays at typical
and fast as it did before (design plan, section Sizes and margins). The hold
still missing at the SRAM inputs is padded within the hold buffer budget of 8%
of the cell area.

Eight-cycle bound
~~~~~~~~~~~~~~~~~

Every hit reaches its output page within 8 cycles of the read that delivered
it (design plan, section Scanner and compactor pipeline). No gate that release
1.6 adds holds a register that a counter passes between its read and its
output page. The scanner and the compactor keep their unit gates alone, the
register-level gates are on the link FIFO and the page writer, ahead of the
input page, and a page gate opens on the access itself. The RTL assertion on
the bound holds as before.

Spare cells and the fix allowance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells follow the rules of release 1.5 (specification "Spare cells
and the metal-only ECO", sections Spare clusters, Reach and Placement). The
clusters are chosen again on the new placement until every register has two
whose every cell is within the 200 um reach. The lattice points are taken
35 um short of the reach (release 1.5: 25 um), to cover a cluster's span and
its cells' moves to legal sites, and the spare map of the base measures each
register's distance to the farthest cell of its two nearest clusters and fails
above 200 um. The spare flops hang on the group gates' leaves of seven sinks
at most, so that every leaf keeps room for one more. They never hang below a
register-level gate, whose clock runs only when its own registers load. A
register behind such a gate counts on its group gate's clock when a cluster's
flops take their clocks.

A fix built from spares is allowed 1.0 ns on a register-to-register path at
150 MHz (same specification, section Reach). The downsizing step keeps that
allowance wherever it stood before the step, so the reach stays 200 um.

Verification
------------

The final netlist is checked against release 1.6's patched RTL, with the scan
groups' gate clones folded back into the gates they copy. Against release
1.5's ECO RTL, with release 1.7's output register patch applied to it, we check
a copy of the final netlist in enable form. Each
register behind one of the 23 new gates moves to the gate's clock with a hold
multiplexer selected by ``GATE`` or ``SCE``, because a latch-based gate passes
exactly the edges in which that enable was high. Each macro behind a page gate
moves to the gate's clock with ``A_MEN`` ANDed with the same enable, because the
kit's SRAM model makes no access on an edge with ``A_MEN`` low. The nets of
revision bits 0 and 1 move to their tie partners, which gives revision 1. An
EQUIVALENT verdict then shows that the gates change no register's content and
that every access of release 1.5 falls in a cycle in which its page gate is
open. The proof holds ``scan_en`` and ``test_mode`` at 0.

Release 1.5's patched bench runs unchanged with ``+revision=2``. The design's
bench may hold at most twelve runs and no bound module, so release 1.6's own
tests are an extra bench:

.. list-table::
   :header-rows: 1

   * - Run or watch
     - Checks
   * - ``config_alias``
     - Writes with bit 2 set to every address but ``SOFT_RESET`` (``FRAME_PAGES``
       differs from it in bit 1 alone) leave the frame numbering alone, and a
       restart after them numbers the next frame 0
   * - ``frame_end``
     - Frames of 2, 65 and 1 pages, each followed by a page with no frame start,
       which must be dropped. Page indexes 0 to 64 appear in word 0
   * - ``capture_pages``
     - Both input pages are written and scanned in capture after a func mode
       scan of zeros, and the number of output words matches the model
   * - ``core_reset_phase``
     - Fourteen long frames, each cut by a ``CORE_RESET`` once 20 words have
       left, written so that the resets fall in each quarter of the ``out_clk``
       period. ``out_valid`` and ``out_data`` change only just after a rising
       edge of ``out_clk``, core resets included. At least three resets meet
       each phase, as measured at the pins by ``link_hold``'s rise against
       ``out_clk``, each with a word on the pins, and every frame is cut
   * - Macro clock watch, bound into every macro
     - In func mode ``A_MEN`` is high at every ``A_CLK`` edge, and no macro gets
       an edge in 1,000 link cycles between frames. All twelve macros must report
   * - Gate clock watch, bound into the cell of every clock gate
     - In the same windows no gate but the divider's passes an edge, while the
       divider's gate must. All 30 gates must report, and the other 29 must have
       passed some edge in func mode before the window
   * - The gate clock watch in shift
     - In release 1.5's ``test_mode`` run with ``+watches``, each of the 23 gates
       that release 1.6 adds passes every rising edge at its clock input while
       ``test_mode`` and ``scan_en`` are high, from the second ``test_clk`` edge
       on, and no unit gate passes two edges less than four root clock edges
       apart outside a reset. All 30 must have checked an edge
   * - Reset bypass watch, bound into the bypass multiplexer of every reset
       synchronizer
     - In the same run ``rst_n`` equals ``arst_n`` at every ``test_clk`` edge
       while the ``test_mode`` pin is high. All five synchronizers must have
       checked a release
   * - Data clock watch, bound into every ``sram_256x64``
     - In the same run with ``+data_watch``, every rising edge of ``data_clk``
       falls in the time step of a rising edge of ``core_clk`` in func mode and
       of ``test_clk`` in the test modes. All twelve read data registers must
       have seen edges in both

Each watch was seen to fail on a copy of the RTL with one edit: the page
writer's gate enable held high, the ``in_word`` gate's ``SCE`` tied low, the
link receiver's gate enable without ``!test_mode``, the link FIFO's write reset
synchronizer's ``test_mode`` tied low and one output macro's ``data_clk``
inverted. Each also fails when its file is left out of the bench.

The mutants of the changed units are drawn by ``signoff/zsr_chip_power_units.toml``
from the link FIFO, page writer, both banks, the run length coder, the core and
the top, with every
other unit simulated as written. The mutant runs of the sign-off configurations
flatten the RTL down to the kit's cells and macros, so the gate and reset
watches bind into the gate and multiplexer cells. The data clock watch needs
``sram_256x64`` whole, which only the changed-units draw keeps, so its run is
part of that draw alone.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Limits
   * - ``signoff/zsr_chip_power.toml``
     - 150 MHz grade
   * - ``signoff/zsr_chip_power_137.toml``
     - 137 MHz part, with its own design description at 7.299 ns

Both run the shift guard bench, the eight frame restart runs, the four runs
above with the macro, gate and reset watches, and release 1.5's ``test_mode``
run with the gate and reset watches on the release's sources with
``+revision=2`` as extra benches. The power targets above
are judged by the project's own checks, as the ratio between frames was for
the earlier releases.
