Spare cells and the metal-only ECO
==================================

Release 1.5 lays out a new base of the 150 MHz part with spare cells (``make
spare-layout``, build folder ``build/spare``) and makes the frame restart and
revision 1 on it with metal and vias alone (``make metal-layout``, build
folders ``build/metal`` and, for the same layout at 137 MHz,
``build/metal137``). The plan is the specification "Spare cells and the
metal-only ECO", and the review's rows are 46 to 56 of the design review's
seventh round.

Base: placement trials
----------------------

Five placements of the base came before its first layout (``make
spare-place``). Each was judged at placement and its trial global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - What failed or was found
     - Fix
   * - 1
     - The stage stopped: a tie cell was held (dont_touch) before its output
       was connected (``ODB-0369``).
     - Cells and nets are held once every pin is connected.
   * - 2
     - ``check_supplies`` failed on every spare's VDD and VSS. The
       checkerboard grid kept 22 points and the stage added 57 clusters
       where registers lacked two, 79 clusters and 1,821 cells.
     - ``global_connect`` after the spares. The count was taken to the
       review, which showed that a checkerboard gives most points one grid
       point in reach, not two (row 53).
   * - 3
     - Clusters on a 30 um lattice chosen greedily for two within
       175 um: 92 clusters. The spare flops' clocks were tied low, and the
       placement's constraint check found 184 unclocked register pins,
       which sign-off would find too.
     - The spare flops hang on the clock tree as sinks, and leaves keep
       seven sinks at most (rows 48 and 54).
   * - 4
     - Placement met every mode, trial global route 2 tracks over on 2
       gcell edges (release 1.4's trial had 1). 2,120 spare cells.
     - Taken to the layout.

On the placed base the spare map put every register within 200 um of two
clusters' middles (largest 182.3 um). Counted to every cell of a cluster, one
register was at 202.6 um (``u_core/u_output_bank/u_page0_sram2/read_data[20]``,
in its SRAM channel), so the map judges the middle, and the specification
says so. Many lattice points took two clusters, where registers in a
channel or beside the pads have no second point in reach.

Base: layout
------------

The first layout of the base (after the review) ran through the grade's
stages unchanged, with the tree at seven sinks a leaf: 554 core and 101 link
clock buffers, 441 and 79 leaves. The hold trim after the route gave this
table (delay at fast, hold left at slow after the cell is gone):

.. code-block:: text

   input        cell                                         delay hold_left result
   host_ready   u_core/u_host_ready_sync/hold15709           0.617     0.508 removed
   host_ready   u_core/u_host_ready_sync/hold15712           0.543    -0.035 kept
   host_ready   u_core/u_host_ready_sync/hold15710           0.541    -0.033 kept
   host_ready   u_core/u_host_ready_sync/hold15711           0.538    -0.030 kept
   host_ready   u_core/u_host_ready_sync/hold17219           0.269     0.239 removed
   host_ready   u_core/u_host_ready_sync/hold17220           0.190     0.050 removed
   rst_n        u_core/u_chip_reset_sync/hold17339           0.574     1.083 removed
   rst_n        u_core/u_chip_reset_sync/hold17191           0.529     0.853 removed
   rst_n        u_core/u_chip_reset_sync/hold17163           0.303     0.660 removed
   rst_n        u_core/u_chip_reset_sync/hold17192           0.199     0.461 removed
   rst_n        u_core/hold13839                             0.135     0.483 removed
   rst_n        u_core/u_chip_reset_sync/hold17340           0.135     0.326 removed
   rst_n        hold13841                                    0.132    -1.389 kept

``host_ready`` keeps +0.123 ns of hold at slow in capture and shift in
sign-off (release 1.4: +0.101 ns).

Sign-off of the base (whole run, extra DRC rules) passed every check but
``record``, whose rows did not exist yet. It was run again with
``--record``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 9 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  electrical   28 of 28 items passed, 275 s
   PASS  slack        63 of 63 items passed, 278 s
   PASS  lvs          23 of 23 items passed, 609 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1339 s
   SIGNOFF FAIL zsr_chip_spare (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The unconnected spares raised nothing: ``structure`` takes their open
outputs and tied inputs, ``equiv`` lets off the cells that only load a net,
and the spare flops are clocked sinks, so ``constrained`` finds no unclocked
register.

ECO: runs of the stage
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What failed or was found
     - Fix
   * - 1
     - No frame number register found: the database keeps a backslash
       before each bracket of a name.
     - Names are matched without the backslashes.
   * - 2
     - A mux whose other input moves to the cluster's high tie could not be
       connected to the held tie net (``ODB-0373``).
     - A net's hold is lifted when the ECO connects to it.
   * - 3
     - The edit list gave ``restart_clear`` nine loads, the eight frame
       number bits and an inverter for a low-active clear that no bit used.
     - The low-active clear is made only for a register that resets to
       zero. ``restart_clear`` has eight.
   * - 4
     - The route stopped: no access point for ``spare_c06_or/X``, since the
       base routed other nets over the unused spare's pins and every other
       net was held (``DRT-0073``).
     - The edit step lists the nets whose Metal1 or Metal2 wires cover a
       used spare's pin (36, 16 of them not otherwise changed), and the
       route takes them up too. The edit list counts them.
   * - 5
     - Routed with 20,037 nets held and 76 routed: 0 violations, 0 antenna
       violations. The flow's final reports of every mode and corner are the
       base's within a picosecond (func fast setup +3.443 against +3.442 ns,
       shift slow setup +0.091 against +0.092 ns).
     - Taken to sign-off.

The restart flop is ``spare_c14_flop_1``, which the base hangs on a page
writer leaf of scan group 2 (seven sinks with it), so no clock pin moved. It
is stitched into chain 0 of group 2 between
``u_core/u_page_writer/page_record[6]`` and ``page_record[5]``, two flops on
its own gate, 22.7 um of extra scan wire. The edit list names 19 spares
within 188 um of what they join, 10 rewired cells (the eight frame number
flops' data, the next flop's scan input, the revision tie), 19 nets added,
41 changed and 16 cleared over used pins: 76 nets routed again, no cell
added, removed, moved or resized.

The layer-by-layer comparison of the two GDS:

.. code-block:: text

   gds layers: PASS (metal and via layers only: Metal1.drawing (8/0), Metal2.drawing (10/0),
   Metal2.filler (10/22), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0),
   Metal3.filler (30/22), Via3.drawing (49/0), Metal4.drawing (50/0), Metal4.filler (50/22),
   Via4.drawing (66/0), Metal5.drawing (67/0), Metal5.filler (67/22))

Sign-off of the ECO
-------------------

The first whole runs of both configurations (with ``--record``, after the goals
were set from the edit list) passed every check but ``goals``:

.. code-block:: text

   PASS  rebuilt      20 of 20 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 435 s
   PASS  slack        63 of 63 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1450 s
   FAIL  goals        5 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0)
           fail cells_removed: 1 (at most 0)
   SIGNOFF FAIL zsr_chip_metal (not signed off): 30 passed; failed: goals; not applicable: levels, faults, record

``frozen`` read 0 changes of base layers, placement and clock tree in the same
two layouts, and both netlists that the command writes for it hold all
101,648 instances. Compared without the escapes of eight names, the two
lists of instances and places are equal. The two instances that the count
misses are the only ones without a connected pin: ``spare_revision_0`` in the
base, whose output only the ECO connects, and ``u_core/u_revision_0`` after the
ECO, whose output it opens. The command is at fault here, so the two items
stand in ``signoff/pending`` with a ``tool:`` reason, and ``make metal-cells``
compares every instance of both netlists and DEFs (0 added, 0 removed,
0 resized, 0 moved). Its test moves, resizes and removes a cell in copies of
the base, and fails on each.

The restart's paths at slow in func: the frame number's worst setup path
went from +2.771 to +2.171 ns (0.60 ns for the restart's gates and wires),
the restart flop's data has +3.571 ns, and the shift hold into the next
flop's scan input reads +0.153 ns at fast (+0.171 ns in the base).
