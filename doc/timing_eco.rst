Release 1.3: the kit's cell Liberty and the timing ECO
=====================================================

Releases 1.0 to 1.2 were signed off with the standard cells timed on the
layout flow platform's copy of the cell Liberty (revision 0.1.3, one
capacitance per pin). The kit ships a newer revision (0.1.4) with pin
capacitance ranges, which the layout flow's own reports, the hand-off views
and the own power analysis already read. Release 1.3 is the chip of release
1.2, signed off again with the kit's revision at every corner, with the
timing that this exposes closed by an ECO on release 1.2's routed database.
The function, the RTL and its patches, the pins and the outline stay as they
are in release 1.2.

The plan below was fixed before the ECO's first run.

Three timings
-------------

Three timings of the same layout are handed to a customer, and each must be
met on its own terms:

.. list-table::
   :header-rows: 1

   * - Timing
     - Cells
     - Parasitics
     - Pad nets
   * - Sign-off
     - kit's Liberty in release 1.3, platform's copy before
     - own extraction, slow at maximum RC, fast at minimum RC
     - left out (pin capacitance only)
   * - The flow's final reports
     - kit's Liberty
     - layout extraction at nominal RC
     - extracted
   * - Flat read-back session of the hand-off
     - cell Liberty that sign-off reads
     - hand-off SPEF of the corner's RC
     - extracted

On release 1.2's layout the first passes (setup +0.358 ns, hold +0.088 ns
on the kit's Liberty), while the flow's reports miss by 0.159 ns at the
output ports in capture and shift and by 0.012 ns into the ``host_ready``
synchronizer, and the flat session misses the 5 ns ``host_ready`` bound by
0.103 ns. The difference on each path is split term by term (cell Liberty,
extraction and RC corner, pad nets, clock latency, constraints, derates,
repair margin) in the run record "Three timings on the same paths". A term
that models something physical is closed in every view that holds it. A term
that does not is taken out of that view.

Pad nets
--------

Each signal pad net joins the port, the I/O cell's ``pad`` pin and the bond
pad, with no routed wire. The layout's extraction gives such a net 1.62 to
1.85 pF, of which about 1.12 pF sits on the I/O cell's pin and 0.49 pF on the
bond pad's. The shapes behind these figures are compared with a hand estimate
from the kit's layer capacitances (run record "Pad nets' load"). Capacitance
of a cell's own metal, which its Liberty already holds, is an artifact and is
taken out of the extraction that the flow's reports, the hand-off SPEF and the
Liberty views use. Whatever is physical and outside every Liberty (the bond
pad's own plate) stays in those views. Sign-off leaves that part out. Where
it decides a port's slack, the item stays open with a reason starting
``tool:`` and the flow's flat timing stands in for it.

Timing ECO
----------

The ECO is a scripted stage (``make r13-layout``) on release 1.2's final
database. It times each mode (func, capture, shift) at slow and fast, one
corner a session, with the kit's Liberty, the corner's RC and the pad nets'
physical load, which is the strictest of the three timings on every path that
leaves the core. Each miss is fixed at its cause, found by reading the path:

- an output port in capture or shift: the chain-end flop's distance and clock
  latency to its output pad, and the drivers between them
- the ``host_ready`` bound: the synchronizer's first stage and its wire from
  the pad
- a register path: driver sizes, and the repair's own stopping rule

No constraint, budget or bound is loosened. The 5.0 ns and 7.0 ns bounds, the
tester budgets, the clock uncertainty and the 5% OCV stay as they are. A miss
that the ECO cannot close is moved into the flow at the stage that causes it,
on the same floorplan, and judged again.

The edit list is written by the stage before the route, and the goals on
``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted`` are set from it before the first sign-off run of the ECO.

Frozen kinds
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Kept
     - Reason
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes
     - the package and the hosts see no change
   * - ``logic``
     - yes
     - a timing fix changes sizes and buffers only, and registers keep
       their names
   * - ``clock_tree``, ``placement``, ``netlist``, ``base_layers``
     - only where the edit list leaves them unchanged
     - a move, a resize or a buffer changes them

Hand-off and release
--------------------

The views are rebuilt from release 1.3's final layout with the kit's cell
Liberty: Liberty at the three RC corners, SPEF, LEF, SDC, the scan
description and the IR maps. They are kept in ``handoff/release-1.3`` and
compared with a rebuild by the release 1.3 configuration, while the views of
release 1.1 stay where they are for its own configuration. The scan
description marks the threshold register bit that has stored its value
inverted since release 1.2. The read-back judges the ``-ignore_clock_latency``
bounds on the flat timing and says why the black-box models cannot.

``make signoff`` from a clean checkout builds and judges releases 1.1, 1.2
and 1.3 in turn.
