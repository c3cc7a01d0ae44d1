Power breakdown of release 1.5's base
=====================================

Release 1.5's base draws 1.294 mW of standard-cell power between frames
against 9.205 mW at full load, 14.05% of it, close to the 15% limit of the
power check. We split both figures by cell, by unit and by class to see what
that floor is made of, at the base's own 150 MHz and for the same layout at
the 137 MHz part's period. The runs are the power check's own: the final
layout at the slow corner, the extracted wires scaled to the kit's max RC, and
the activity of the netlist from the simulator's workload run (full load) and
its idle run (between frames). For 137 MHz the base's netlist is simulated
again at 7.299 ns into a folder of its own, so the base's power runs stay as
they are. ``make spare-power-breakdown`` and ``make spare137-power-breakdown``
write the tables to ``build/spare/power/breakdown`` and
``build/spare137/power/breakdown``.

How the power is split
----------------------

In every func run the power analysis now writes each instance's internal,
switching and leakage power beside its own tables. It then sets every
register's outputs still, with their duty kept and the pins they drive left
at their own activity, and computes the registers again. What is left of a
register is its clock pin figure. The class "register clock pins" is that
figure less the leakage, "register data and internal" is the rest of the
register's dynamic power, and the leakage of every cell is a class of its
own.

The clock network is traced in the netlist from the outputs of the two root
multiplexers and from the three clock pads, through buffers and clock gates.
Every net reached must be a clock net of the DEF, and every clock net of the
DEF must be reached. On this base the trace finds ``u_core/_1707_`` as the
core root net and ``u_core/_1711_`` as the link root net. A tree buffer
belongs to the unit of the gate it hangs from, and to "clock root and
divider" when it hangs from a root or from the core or link clock pad (the
test_clk pad's tree goes to test control). Gates and their clones belong to
their unit, the divider's gate to the divider, and every other cell goes by
its name.

The link domain is the link clock pad's tree, the link root tree with its
gates and the trees under them, every register clocked from it, and each
combinational cell whose loads reach only such registers, gates or trees. It
holds the link receiver, the write side of the link FIFO, the link reset
synchronizers, the scan lockup latches on link leaves, the spare flops on
link leaves and the buffers on link paths. Every table must add up to the
standard-cell total of the run's ``power.tsv`` within 1%, and all of them do.

Results
-------

.. list-table:: Totals (mW)
   :header-rows: 1

   * - Clock
     - Cells between frames
     - Cells at full load
     - Ratio
     - Macros between frames
     - Macros at full load
   * - 150 MHz
     - 1.2936
     - 9.2050
     - 14.05%
     - 0.7329
     - 4.4560
   * - 137 MHz
     - 1.1963
     - 8.7961
     - 13.60%
     - 0.6706
     - 4.3727

The 150 MHz figures are those of the power check before the analysis was
extended, and its ``power.tsv``, ``instance_power.tsv`` and IR results came
out byte for byte the same. Macros are kept apart from the cells in every
table below.

.. list-table:: Standard-cell power by class (uW)
   :header-rows: 1

   * - Class
     - 150 MHz between frames
     - 150 MHz full load
     - 137 MHz between frames
     - 137 MHz full load
   * - clock tree buffers
     - 989.9
     - 3226.8
     - 911.3
     - 3040.8
   * - clock gates
     - 41.6
     - 69.2
     - 38.3
     - 64.6
   * - clock root multiplexers
     - 13.8
     - 13.8
     - 13.0
     - 13.0
   * - register clock pins
     - 209.8
     - 4667.9
     - 196.9
     - 4470.1
   * - register data and internal
     - 2.7
     - 302.1
     - 2.5
     - 300.3
   * - combinational cells
     - 16.1
     - 905.7
     - 14.7
     - 887.9
   * - leakage
     - 19.6
     - 19.5
     - 19.6
     - 19.5

.. list-table:: Standard-cell power by unit (uW)
   :header-rows: 1

   * - Unit
     - 150 MHz between frames
     - 150 MHz full load
     - 137 MHz between frames
     - 137 MHz full load
   * - link_receiver
     - 5.5
     - 1552.8
     - 5.5
     - 1535.0
   * - link_fifo
     - 98.6
     - 977.0
     - 93.5
     - 951.3
   * - page_writer
     - 8.4
     - 2892.0
     - 7.8
     - 2627.3
   * - config_bank
     - 6.9
     - 7.6
     - 6.3
     - 7.0
   * - scanner
     - 9.0
     - 402.0
     - 8.4
     - 395.8
   * - compactor
     - 14.3
     - 780.7
     - 13.5
     - 771.8
   * - run_length_coder
     - 9.4
     - 371.6
     - 8.7
     - 386.4
   * - input_bank
     - 1.4
     - 220.8
     - 1.4
     - 217.4
   * - output_bank
     - 1.4
     - 215.7
     - 1.4
     - 225.9
   * - clock root and divider
     - 1029.3
     - 1029.3
     - 947.6
     - 947.6
   * - synchronizers and resets
     - 101.3
     - 119.1
     - 94.4
     - 111.2
   * - test control
     - 0.3
     - 45.5
     - 0.3
     - 44.5
   * - spares
     - 1.2
     - 293.3
     - 1.2
     - 278.5
   * - other
     - 6.5
     - 297.6
     - 6.1
     - 296.4

.. list-table:: Link domain by unit (uW)
   :header-rows: 1

   * - Unit
     - 150 MHz between frames
     - 150 MHz full load
     - 137 MHz between frames
     - 137 MHz full load
   * - link_receiver
     - 5.5
     - 1552.8
     - 5.5
     - 1535.0
   * - link_fifo, write side
     - 39.8
     - 784.2
     - 39.8
     - 774.5
   * - link root multiplexer, link root and link clock pad trees
     - 88.4
     - 88.4
     - 88.4
     - 88.4
   * - link resets and their synchronizers
     - 22.0
     - 28.7
     - 22.0
     - 28.6
   * - test control (scan lockup latches)
     - 0.1
     - 45.2
     - 0.1
     - 44.3
   * - spares (spare flops on link leaves)
     - 0.1
     - 70.4
     - 0.1
     - 69.5
   * - other (mostly hold buffers on link inputs)
     - 0.3
     - 99.7
     - 0.3
     - 98.9
   * - total
     - 156.2
     - 2669.3
     - 156.2
     - 2639.1

The link domain runs on link_clk, so it draws the same 156.2 uW between
frames at both core clocks. The rest of the floor falls from 1137.4 to
1040.1 uW, close to the ratio of the two periods. At full load the page
writer and the link receiver lead, and the register clock pins take half of
the standard-cell power. The 184 spare flops hang on the gated leaves as
clocked sinks, so they draw 293 uW at full load, 3.2% of the cells.

The floor
---------

Between frames 126 standard cells draw more than 0.1 uW each. Together they
hold 1274.4 of the 1293.6 uW at 150 MHz and 1177.1 of 1196.3 uW at 137 MHz.
The remaining 101,249 cells, fillers included, draw 19.2 uW, nearly all of it
leakage.

.. list-table:: Cells over 0.1 uW between frames, by item (uW)
   :header-rows: 1

   * - Item
     - Cells
     - 150 MHz between frames
     - 150 MHz full load
     - 137 MHz between frames
     - 137 MHz full load
   * - core root tree (``u_core/_1707_``)
     - 36
     - 425.6
     - 425.6
     - 388.7
     - 388.7
   * - SRAM clock tree (``sram_clock*``)
     - 11
     - 355.0
     - 354.9
     - 324.1
     - 324.1
   * - synchronizers (``u_core/*_sync``)
     - 30
     - 198.7
     - 207.9
     - 186.7
     - 195.8
   * - root delay buffers (``register_clock_delay_*``)
     - 4
     - 84.1
     - 84.1
     - 76.8
     - 76.8
   * - link root tree (``u_core/_1711_``)
     - 9
     - 76.0
     - 76.0
     - 76.0
     - 76.0
   * - unit clock gates and their clones
     - 25
     - 41.6
     - 69.3
     - 38.4
     - 64.7
   * - core_clk pad tree
     - 2
     - 41.2
     - 41.2
     - 37.7
     - 37.7
   * - divider and out_clk (``u_core/u_clock_divider``)
     - 2
     - 21.2
     - 21.2
     - 19.4
     - 19.3
   * - clock root multiplexers
     - 2
     - 13.8
     - 13.8
     - 13.0
     - 13.0
   * - link_clk pad tree
     - 1
     - 8.2
     - 8.2
     - 8.2
     - 8.2
   * - other
     - 4
     - 8.9
     - 10.0
     - 8.1
     - 9.3

The test phase counter (``u_core/u_test_control``) is not among them, since
test_clk stands still in func mode. The four other cells are the out_clk
pad's driver (``rebuffer2098``, 4.5 uW), the compactor's scan flop
``out_page_cont[0]``, whose scan input follows the out_clk flop (2.9 uW), and
two gates of the run-length coder (1.5 uW).

.. list-table:: The largest cells between frames (uW)
   :header-rows: 1

   * - Cell
     - Master
     - 150 MHz between frames
     - 150 MHz full load
     - 137 MHz between frames
   * - ``sram_clock_root``
     - buf_16
     - 70.0
     - 70.0
     - 63.9
   * - ``sram_clock_7``
     - buf_16
     - 59.7
     - 59.7
     - 54.5
   * - ``clkbuf_0_u_core__1707_``
     - buf_16
     - 57.4
     - 57.4
     - 52.4
   * - ``sram_clock_8``
     - buf_16
     - 56.5
     - 56.5
     - 51.6
   * - ``clkbuf_leaf_3_u_core__1707_``
     - buf_16
     - 45.6
     - 45.6
     - 41.6
   * - ``clkbuf_leaf_2_u_core__1707_``
     - buf_16
     - 43.8
     - 43.8
     - 40.0
   * - ``sram_clock_9``
     - buf_16
     - 32.1
     - 32.1
     - 29.3
   * - ``clkbuf_leaf_1_u_core__1707_``
     - buf_8
     - 27.1
     - 27.1
     - 24.7
   * - ``clkbuf_leaf_0__031_``
     - buf_8
     - 25.5
     - 25.5
     - 23.2
   * - ``clkbuf_leaf_0_u_core__1707_``
     - buf_8
     - 24.4
     - 24.4
     - 22.3
   * - ``register_clock_delay_0``
     - buf_16
     - 23.3
     - 23.3
     - 21.3
   * - ``clkbuf_0_u_core__1711_``
     - buf_16
     - 20.7
     - 20.7
     - 20.7

The floor is the part of the clock network that no gate stops. The core root
tree that carries the clock to 21 of the 25 gates and to the ungated flops,
the SRAM clock tree that clocks all twelve macros on every edge, and the four
root delay buffers make up 865 of the 1294 uW, in buffers that switch on every
core edge. The 30 synchronizer flops on the two roots add 199 uW through their
clock pins, and the link root tree, the pad trees, the gates' own clock pins,
the root multiplexers and the out_clk divider make up most of the rest. The
data path units draw under 15 uW each between frames, apart from the link
FIFO's 16 pointer synchronizer flops, so the floor moves only with the ungated
clock load, and it scales with the core clock as the 137 MHz figures show. The
macros add 733 uW between frames at 150 MHz on top of this, and their clock is
not gated either.

Checks and what they leave open
-------------------------------

The script fails on a missing file, an unparsed row, an instance without a
master, a master that differs from the layout's, a traced net that the
layout does not mark as a clock, and a table that does not add up. Its test
(``make power-breakdown-test``, part of ``make check-tests``) runs it on a
small layout whose tables were worked out by hand, and then on copies with a
missing file, an unparsed row, a missing master, a raised total and a gate
output marked as a signal net. Each copy fails for its own fault. A master
that differs from the layout's is not planted.

The clock pin figure stills only the register's own outputs, so it still holds
the internal power of the register's data, scan and reset inputs. At full load
that puts some data power into "register clock pins", and we did not measure
how much. With the outputs still the registers' leakage moved by less than
0.1%, which the analysis checks, and the tables take the leakage of the first
pass. Glitches are not counted, as in the power check. The 137 MHz figures are
for the 150 MHz base's layout with its netlist simulated at 7.299 ns, not for
a layout built and timed at 137 MHz. The power check's ratio script gives
13.60% for them, within its 15% limit.
