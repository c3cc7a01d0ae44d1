Spare cells and the metal-only ECO
==================================

Release 1.5 is a new base of the 150 MHz part that carries spare cells, and a
functional change made on that base with metal and via masks alone. The same
die is then signed off as the 150 MHz part and as the 137 MHz part. The base
keeps release 1.2's function and the grade's floorplan, pads, constraints and
stages (see the specification of the 150 MHz speed grade). It adds two things
that change no function: spare cell clusters and a four-bit revision field on
tie cells.

Spare clusters
--------------

A cluster holds one of each cell below, all from the kit's standard cell
library.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a metal change
   * - ``sg13g2_sdfrbp_1`` scan flop with reset, Q and Q_N
     - 2
     - A new register. Q_N saves an inverter
   * - ``sg13g2_mux2_1``
     - 1
     - Select, or an AND with one input inverted (a tied input)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``
     - 2 each
     - Decodes, gating a bit with an enable or a clear
   * - ``sg13g2_or2_1``, ``sg13g2_xor2_1``
     - 1 each
     - Sets, compares. An XOR with one input tied high is an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - Set/clear terms of a register, or a NAND2/NOR2 with one input tied
   * - ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 2, 1
     - Polarity, a long wire's repeater
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - Hold fix on a new path
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 5
     - Tie-offs, and constants for the metal change

Every input is tied: data, scan data, scan enable and logic inputs low, the
flops' ``RESET_B`` high. Outputs are open. Each tie cell drives at most eight
inputs, the fanout limit that sign-off applies to every net, so a cluster has
one high and five low tie cells. Spare instances are named
``spare_<cluster>_<cell>`` (``spare_c07_nand_1``), and the layout writes the
list with each cluster's grid point.

A spare flop must be able to take a clock by metal alone within the fanout
limit of eight, which covers clock nets too. The base therefore hangs the
spare flops on the clock tree as sinks: before the tree is built, the first
flop of a cluster is connected to the gated clock that the most of the sixteen
registers nearest the cluster use, and the second flop to the next most used
one (or the same, where only one is near). The tree builder then balances them
with the registers and keeps every leaf at eight sinks or fewer. A metal
change uses a spare flop whose leaf is of the unit and scan group that the new
register belongs to, and adds no clock sink. The spare map lists each flop's
leaf and its sink count.

An unused gate costs leakage alone, since its inputs are tied. An unused spare
flop also loads its leaf with its clock pin and switches its clock stage when
that leaf's gate is open, which the power runs count because the flops are in
the netlist. Between frames most unit gates are closed, so the power between
frames moves by the spares' leakage and little more. Both figures are reported
beside release 1.4's.

Reach and grid
~~~~~~~~~~~~~~

A fix built from spares adds to a register-to-register path a wire from the
path to the cluster, one or two spare gates, and a wire back. The fix must fit
on any path of the grade, whose tightest functional path at the slow corner
has 0.576 ns of setup slack (release 1.4's sign-off). At the slow corner an
X1 spare gate drives about 4.3 ns/pF (``sg13g2_nand2_1``, rising), and a signal
wire at the max RC corner has about 0.19 fF/um and 2.1 ohm/um. A leg of
200 um then costs about 0.17 ns of drive, 8 ps of wire resistance and about
0.05 ns through the slower edge at the next input, 0.22 ns in all, and the two
legs about 0.45 ns, inside the 0.576 ns. The reach is therefore 200 um of
Manhattan distance from a register to a cluster.

The clusters sit on a checkerboard grid, the points of a square grid of pitch
190 um whose indices have an even sum. With Manhattan distance every point of
the plane then has at least two grid points within 190 um, with half the
points of a full square grid, and the 10 um left to 200 um covers the cells'
moves to legal sites. A grid point is kept where it is free of the macros and
their halo and a register lies within the pitch. Registers in the SRAM
channels and beside the pads fall between kept points, because the macros
block the points around them. There clusters are added at free points of a
30 um lattice, each where it serves the most registers still lacking two
clusters in reach, until every register has two. The grid and the additions
follow the registers of the whole chip and nothing else, so the base is not
shaped around any change.

The base's placement gives 22 grid clusters and 57 added ones, 79 clusters of
23 cells and the four revision partners: 1,821 spare cells, 9% of the placed
cells and about 25,500 um2. The core is sized for 50% utilization from the
synthesized netlist (49.8%), and the spares raise the starting utilization by
about 0.9 of a point.

Revision field
--------------

Frame word 2 carries the chip's revision in bits [15:12] (interface
specification, section Output frames). Each bit is driven by its own kit tie
cell (``u_core/u_revision_<bit>``), which synthesis keeps as written, so the
word multiplexer and the CRC take the four bits as signals. The layout places
a tie cell of the other value (``spare_revision_<bit>``) beside each, and a new
revision moves a bit's net from one tie cell to the other in metal. The base
reads revision 0.

The metal-only ECO
------------------

The ECO adds ``SOFT_RESET[2]`` ``FRAME_RESTART`` (interface specification,
section Frame restart) and sets the revision to 1. In the patched RTL the
pending restart is a page writer register on the page writer's clock, set by
the configuration write and cleared at the frame start that uses it. Only the
page writer's gate is open both for the write and for the frame start, so a
register on any other unit's leaf would miss one of them.

.. code-block:: text

   restart_write   = config_write & (config_address == 3) & config_data[2]
   restart_pending <= (restart_pending | restart_write) & ~frame_start
   at a frame start, frame_number <= restart_pending | restart_write ? 0 : frame_number + 1

In gates, with the netlist's own decode of ``config_write & config_address ==
3`` (the term that the register bank's reset requests share) and its
``frame_start`` net:

* ``restart_write`` from one AND2 (decode, ``config_data[2]``), or from NAND2
  pairs and a NOR2 where the decode is not a net of its own
* ``s = restart_pending | restart_write`` (OR2), ``s_n`` (NOR2)
* ``clear_n = ~(frame_start & s)`` (NAND2)
* the restart flop's data ``s & ~frame_start`` (NOR2 of ``s_n`` and ``frame_start``)
* each of the eight frame number bits' data ANDed with ``clear_n``: two AND2s
  and a mux (``clear_n ? d : 0``, its low input on the cluster's tie) in each
  cluster, the rest as NAND2 and inverter pairs

That is about fifteen gates and one flop, so the ECO draws on two or three
clusters within reach of the page writer's frame number and configuration
registers. The spare flop is one on a page writer leaf. Its ``RESET_B`` moves
from the tie to the page writer's reset net. It is stitched into a chain of
its leaf's scan group between two flops of the core clock's root, after the
chain's lockup latch, since the link root's flops at a chain's head shift on a
clock up to a nanosecond earlier. The chain's length grows by one, and the
groups stay within 5% of a quarter. Revision bit 0's net moves from
``u_core/u_revision_0`` to ``spare_revision_0``.

The ECO is a scripted stage on the base's final database. It traces the nets
above, chooses the spares, and writes the edit list, which is generated from
the difference between the ECO's netlist and the base's and gives every spare
used, every net added or changed, and its length in Manhattan distance. It
then connects the spares, routes the changed nets with every other net held as
it is, and writes the layout. Hold and antenna misses are fixed with spare
delay cells and buffers, detours and layer jumps. No cell is added, removed,
moved or resized. The GDS is written by the base's rules, so the metal fill
follows the changed wires, while the cells, the active and poly fill and
everything below Metal1 come out as in the base. A layer-by-layer comparison
of the two GDS lists the layers that differ, and fails on any layer below
Metal1 or any cell layer.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout
     - Limits
   * - ``signoff/zsr_chip_spare.toml``
     - the base
     - 150 MHz grade
   * - ``signoff/zsr_chip_metal.toml``
     - the ECO
     - 150 MHz grade
   * - ``signoff/zsr_chip_metal_137.toml``
     - the ECO
     - 137 MHz part, with its own design description at 7.299 ns

The ECO's configurations hold the base layers, ports, pins, pin order and
outline frozen against the base's final database, with goals from the edit
list set before the first run: no cell added, removed, moved or resized, and
no more nets rerouted than the edit list names. The clock tree is not held in
the 150 MHz configuration's frozen list only if the ECO changes a sink. With
the spare flop already a sink of its leaf, it is held.
