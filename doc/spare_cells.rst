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
limit of eight, which covers clock nets too. The base hangs the spare flops on
the clock tree as sinks and builds the tree with leaves of seven sinks at most,
so that every leaf keeps a free sink. Before the tree is built, the first flop
of a cluster is connected to the gated clock that most of the sixteen
registers nearest the cluster use, and the second flop to the next most used
one (or the same, where only one is near). A metal change uses a spare flop on
the leaf of the new register's unit and scan group as it stands, or moves a
nearby spare flop's clock pin to such a leaf, whose free sink takes it. The
spare map lists each flop's leaf and its sink count.

An unused gate costs leakage alone, since its inputs are tied. An unused spare
flop also loads its leaf and switches its clock stage while that leaf's gate is
open, which the power runs count because the flops are in the netlist. Between
frames most unit gates are closed, so the power between frames moves by the
spares' leakage and little more. Both figures are reported beside release
1.4's.

Reach
~~~~~

A fix built from spares adds to a register-to-register path a wire from the
path to the cluster, one or two spare gates, and a wire back. We allow such a
fix 1.0 ns, 15% of the 150 MHz period, which the registers' own
clock-to-output, setup and the clock margins leave on every path with logic of
ordinary depth. At the slow corner with max RC a signal wire has about
0.19 fF/um and 2.1 ohm/um. An X1 spare driving a 200 um leg (39 fF) falls in
0.35 ns with a 0.37 ns edge (``sg13g2_nand2_1``, against 0.07 ns unloaded).
One AND2 spliced in with two 200 um legs then costs about 0.69 ns at the worst
edge, or 0.72 ns with the 5% derate, which leaves about 0.3 ns of the 1.0 ns
for a second spare gate. The reach is therefore 200 um of Manhattan distance
from a register to a cluster. A fix on a path with less than
0.72 ns of slack needs a shorter leg, the cluster's buffer as a repeater, or
the path's own cells.

Placement
~~~~~~~~~

A regular grid that gives every register two clusters within 200 um of every
cell would take a square grid of about 175 um pitch over the register regions,
some 110 clusters, and raise the utilization by 1.4 points. The registers are
far from uniform: most sit in the logic band, but rows of them line the SRAM
channels and the pads. So the clusters stand on points of a 30 um lattice,
chosen one at a time where a cluster serves the most registers that still lack
two within 175 um (the reach less 25 um for a cluster's own span and its
cells' moves to legal sites), until every register has two. The choice follows
the registers of the whole chip and nothing else, so the base is not shaped
around any change. A cluster's cells start in a block four rows high and 24 um
wide around its point, and detailed placement makes them legal.

In the base the clusters number 92, with 2,120 spare cells including the four
revision partners, 10.2% of the placed cells and 29,742 um2. The core is sized
for 50% utilization from the synthesized netlist (49.8%), and the spares raise
the starting utilization to 50.9%. The spare map measures a register's distance
to a cluster's middle: on the final base the largest distance to the second
cluster is 182.3 um. Counted to the farthest cell of each cluster, every
register has two clusters within 200 um but one, at 202.6 um (an output page's
read data register in its SRAM channel). Many lattice points hold two
clusters, where the registers of a channel or beside the pads have no second
point in reach, which is why the spares are more than the few percent that a
uniform register spread would need.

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

In gates, from the configuration registers' outputs, the ``frame_start`` net
(the data of the page writer's ``start_pending`` register) and the restart
flop's two outputs:

* the decode: NOR2 of address bits 3 and 2, AND2 of ``config_write`` and
  address bit 0, a NAND2 of the two, a NAND2 of address bit 1 and data bit 2,
  and an OR2 of the two NANDs, which gives ``restart_write`` low active
* ``s = restart_pending | restart_write`` as a NAND2 of the flop's Q_N and the
  low-active write, its inverse as an AND2 of the same, and the flop's data as
  a NOR2 of that inverse and ``frame_start``
* ``clear = frame_start & s`` (AND2), and its inverse from an inverter
* each frame number bit takes the restart at a frame start

The frame number registers reset to one, and synthesis builds them on flops
that reset to zero, so each flop holds the inverse of its bit. The restart
therefore sets the flops: each bit's data becomes ``D | clear``, from an OR2, a
mux whose other input is the cluster's high tie, or a NOR2 and an inverter. The
stage reads each register's polarity from its name and would clear a plain one
with an AND2 instead. That is about twenty gates and one flop, from three or
four clusters, since the configuration registers and the frame number stand
about 560 um apart.

The restart flop is the spare flop within reach of the frame number that is
already on a page writer leaf, or else the nearest one, whose clock pin moves
to the nearest page writer leaf with a free sink. Its ``RESET_B`` moves from the
tie to a reset net of the frame number registers with room for a load. It is
stitched into a chain of its leaf's scan group between two flops of the core
clock's root, after the chain's lockup latch, since the link root's flops at a
chain's head shift on a clock up to a nanosecond earlier. Neighbours on the
restart flop's own clock gate are preferred, so that shift hold does not depend
on another unit's tree. Its scan enable comes from the next flop's scan enable
net, or a buffered copy of it with room for a load. The chain grows by one, and
the groups stay within 5% of a quarter. Revision bit 0's net moves from
``u_core/u_revision_0`` to ``spare_revision_0``. Every input the fix takes is
tapped where it has room for one more load, so no net exceeds eight.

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
list set before the first run: no cell added, removed, moved or resized, and no
more nets rerouted than the edit list names. The clock tree is not held, since
the restart flop may take a sink on a page writer leaf.

Hand-off
--------

The ECO's views stand in a folder of their own: the LEF, Liberty at the three
RC corners on the kit's cell Liberty at 6.666 ns and at 7.299 ns, the SDC of
each mode at both periods, the scan description with the restart flop in its
chain and the unused spare flops listed, the IR maps of both rails in both
modes, the spare map with the used spares marked, and the list of mask layers
that differ from the base.
