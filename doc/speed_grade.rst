The 150 MHz speed grade
=======================

The chip of release 1.3 is specified at a core clock of 137 MHz (7.299 ns).
The 150 MHz grade is the same chip, with the same function and cycle
behaviour, run from a core clock of 150 MHz (6.666 ns). It is a full
implementation from the sources of release 1.2 (the released RTL with the
threshold rule's patches), not an ECO of an earlier layout.

What stays
----------

* Function and cycle behaviour: release 1.2's, with its bench unchanged.
  A counter still reaches the output page within 8 core cycles of its read.
  Release 1.3 changed no function (its ECO removed one hold cell), so the
  grade's sources are release 1.2's patched sources, and its bench is release
  1.2's patched bench.
* Pads, pad order, pin order, die outline (2,468.3 um square, 6.09 mm2) and
  bond pads.
* The link: 24 lanes and a frame line, forwarded at 100 MHz, with its input
  budgets (1.0 to 4.0 ns).
* The test clock (100 MHz), the tester budgets (inputs 1.0 to 4.0 ns, outputs
  0.0 to 1.0 ns), and the scan architecture: four groups of four chains with
  staggered shift.
* The board (10 pF on every output, driven inputs as the output pad) and the
  bond pad load of release 1.3 (0.155 pF for setup, 0.085 pF for hold on
  every port).
* The output delay of 6.5 ns to the forwarded clock, the clock uncertainty
  (0.25 ns setup, 0.05 ns hold) and the 5% on-chip variation.
* Every other target: IR drop, power between frames, scan balance, hold buffer
  area, utilization, die area, DRC, LVS, density, seal ring and fill, page
  throughput.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Item
     - 137 MHz part
     - 150 MHz grade
   * - ``core_clk``
     - 7.299 ns
     - 6.666 ns
   * - ``out_clk``, forwarded at half the core clock
     - 14.598 ns (68.5 MHz)
     - 13.332 ns (75 MHz)
   * - Output window: two core periods less the 6.5 ns output delay
     - 8.098 ns
     - 6.832 ns
   * - Link crossing bound (``set_max_delay`` between ``link_clk`` and
       ``core_clk``, both ways)
     - 7.0 ns
     - 6.5 ns
   * - Workload and idle power runs
     - bench clocked at 7.299 ns
     - bench clocked at 6.666 ns

The constraints take the core period from ``ZSR_CORE_PERIOD`` where it is set
and 7.299 ns otherwise (``sdc/func.sdc``, ``sdc/flow.sdc``). The grade's
sign-off configuration and its layout flow set it to 6.666 ns. The capture and
shift modes do not depend on the core clock.

Bounds derived again
--------------------

Each bound in the constraints is either derived from the core period, and is
then derived again at 6.666 ns, or set by something else, and then stays.
A bound may only tighten.

.. list-table::
   :header-rows: 1

   * - Bound
     - Rule
     - 137 MHz
     - 150 MHz
   * - Link FIFO crossing, both ways
     - data and pointers settle within the faster of the two periods, rounded
       down to half a nanosecond
     - floor(2 x 7.299) / 2 = 7.0 ns
     - floor(2 x 6.666) / 2 = 6.5 ns
   * - Host data outputs to ``out_clk``
     - two core periods (multicycle of two) less the host's 6.5 ns
     - 8.098 ns window
     - 6.832 ns window
   * - ``host_ready`` and ``rst_n`` into their synchronizers
     - a wire bound that keeps their first stages near the pads; not a share
       of any period
     - 5.0 ns
     - 5.0 ns
   * - ``link_hold`` from its register to the pad
     - the front-end has eight link cycles to see it; the bound keeps the
       register near the pad
     - 7.0 ns
     - 7.0 ns

Output bandwidth
----------------

The output carries one 16-bit word per ``out_clk`` cycle, so the core clock
sets it. The link brings a page every 2,048 link cycles (20.48 us) in either
grade, and a page takes 256 core cycles to scan without split groups, so the
scanner keeps up with the link in both. A page's frame is five words and one
word per hit in the short form, or two where hits lie more than seven counters
apart. In one link page time the output carries 1,536 words at 75 MHz (1,403
at 68.5 MHz), so above about 19% hit occupancy (sparse hits, two words each)
to 37% (dense hits, one word each) the output, not the link, limits the frame
rate.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``out_clk``
     - Output bandwidth
     - Core cycles per link page
   * - 137 MHz
     - 68.5 MHz
     - 1,096 Mbit/s (68.5 M words/s)
     - 2,806
   * - 150 MHz
     - 75 MHz
     - 1,200 Mbit/s (75 M words/s)
     - 3,072

The 150 MHz grade carries 9.5% more words, and so hits, per second.

The host's side
---------------

The host samples ``out_data`` and ``out_valid`` on the rising edge of
``out_clk``, one ``out_clk`` period (13.332 ns) after the edge that launched
them. It must take a setup of up to 6.5 ns before that edge and a hold of
0.0 ns after it, at the pins, with 10 pF of board on each line.

How the grade is laid out
-------------------------

The grade uses the flow's own stages, selected by ``ZSR_GRADE=150``, in a
build folder of its own (``build/g150``). In the grade every stage that times
or repairs sees what sign-off judges:

* Each mode (func, capture, shift) is timed with its own constraints and the
  bond pads' load, as a scene of its own at each loaded corner, in one
  session. Repair sees every path as the mode that times it judges it, and a
  path that no mode times is not repaired. The releases' repair stages read
  a joined constraint file with ``test_mode`` and ``scan_en`` free instead.
  The merged view gives each scene's worst setup and hold slack exactly as a
  session of that mode and corner alone (run record "150 MHz speed grade").
* The cell Liberty is the kit's at every corner, as it was already in every
  stage of the flow.
* The cut resistances are the technology LEF's (20 ohm for Via1 to Via4), in
  estimates and in extraction.
* Each corner takes sign-off's RC scaling (capacitance x1.12 at slow, x0.88 at
  fast), in estimates and in extraction.
* Extraction leaves the pad nets out and takes the bond pad's load from the
  constraints, as sign-off does.
* Before the clock tree, the SRAM clock pins are timed with the 0.9 ns
  advance that their own tree will give them, so that placement sees the
  paths into and out of the macros as they will be.
* Hold is repaired with each corner as its own scene, so a divided clock's
  latency no longer mixes the corners, and no bounded path gets delay for a
  hold that only a mixed view sees. After the route, the hold cells in the
  buffer trees of the bounded inputs (``host_ready`` and ``rst_n``) are taken
  out where every capture and shift scene keeps its hold margin without them,
  so these paths keep only the delay that their hold needs.
* The repair margins are derived from what stays outside the view, the
  extractor and the timer: 0.075 ns for setup (71 ps on the slowest func
  path) and 0.025 ns for hold (18 ps of timer and 3 ps of extractor), where
  the releases use 0.05 ns and 0.1 ns.

The releases keep their own view, so that they rebuild as released.

Sign-off of the grade
---------------------

``signoff/zsr_chip_150.toml`` includes the grade's limits (the chip's, with
``core_clk`` at 6.666 ns and ``out_clk`` at 13.332 ns) and the shared part,
times like release 1.3 (the kit's cell Liberty, the bond pad load in every
mode), and has its own design description at the new period
(``grade150/design.json``), so that the bench, the workload power run and the
idle run are clocked at 6.666 ns.
