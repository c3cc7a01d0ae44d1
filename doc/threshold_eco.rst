Threshold rule change in release 1.2
====================================

Hosts compute each detector's threshold as the lowest count that is a hit. With
the rule of releases 1.0 and 1.1 they have to subtract one before writing it,
and no setting makes every counter a hit. Release 1.2 changes the rule by a
functional ECO on the signed-off layout of release 1.1. Everything else in the
interface specification stays as it is.

Rule
----

.. list-table::
   :header-rows: 1

   * -
     - Releases 1.0 and 1.1
     - Release 1.2
   * - Hit
     - The counter's value is above ``THRESHOLD``
     - The counter's value is at or above ``THRESHOLD``
   * - ``THRESHOLD`` after ``rst_n``
     - 0
     - 1
   * - Word 2 of a frame after a reset, with no configuration written
     - 0
     - 1

A chip that is never configured therefore sends the same entries as before,
every counter that is not zero. A host that wrote ``T`` to release 1.1 gets the
same hits from release 1.2 by writing ``T + 1``, for ``T`` up to 4,094.

Edge cases
----------

.. list-table::
   :header-rows: 1

   * - ``THRESHOLD``
     - Hits in release 1.2
   * - 0
     - Every counter, zeros too. A page of 4,096 counters has 4,096 entries,
       so it needs at least two frames of at most 2,048 entries each, joined by
       ``CONT`` as for any dense page.
   * - 1
     - Every counter that is not zero
   * - Equal to a counter's value
     - That counter
   * - 4,095
     - Only saturated counters (4,095). Release 1.1 had no hit at this setting.

Unchanged
---------

Ports, pins and pads, the frame format, the clocks, the page timing, the
eight-cycle bound, flow control, the scan groups and chains, and the outline
stay as specified for release 1.1. The register stays at address 0 and takes
effect from the next page opened.

Implementation
--------------

The RTL of release 1.1 is kept, so that its layout can be rebuilt. The change
is a patch to the scanner's threshold compare and to the register bank's reset
value, applied to a copy of the RTL at build time, and the layout change is a
scripted ECO on the release 1.1 database.
