Integration notes
=================

``zsr_chip`` is a complete pad-ring chip. This page lists what the board, the
front-end and the host must provide, and what the hand-off views contain. The
behaviour at the pins is specified in the interface specification.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Nominal
   * - ``VDD``
     - 6, spread over all four sides
     - 1.2 V core
   * - ``VSS``
     - 6, beside the ``VDD`` pads
     - 0 V
   * - ``IOVDD``
     - 4, one per side
     - 3.3 V pad ring
   * - ``IOVSS``
     - 4, one per side
     - 0 V

Every core supply pad must be bonded, since the static drop budget counts on
all twelve. The SRAM array supply is joined to ``VDD`` on chip.

Bring-up sequence
-----------------

1. Start ``core_clk`` and ``link_clk`` and hold ``rst_n`` low for at least
   100 ns, with ``test_mode`` and ``scan_en`` low.
2. Release ``rst_n``. ``link_hold`` falls once both clock domains have left
   reset.
3. The front-end sends its training marker. Until it does, the receiver
   ignores the lanes.
4. The front-end sends configuration bursts (threshold, pages per frame,
   output options), then frame-start and data bursts.
5. The host raises ``host_ready`` and reads frames from ``out_data``.

After a ``LINK_RESET`` the front-end trains again before it sends anything
else. After a ``CORE_RESET`` the training is kept.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget
   * - ``link_data``, ``link_frame``
     - Valid 1.0 to 4.0 ns after the rising edge of ``link_clk`` at the pins
   * - ``out_data``, ``out_valid``
     - Change 0 to 6.5 ns after the rising edge of ``out_clk`` at the pins,
       sampled by the host on the next rising edge
   * - ``host_ready``, ``link_hold``, ``rst_n``
     - Asynchronous, synchronized on the receiving side
   * - Every pin in capture and shift
     - Inputs 1.0 to 4.0 ns after ``test_clk``, outputs within 1.0 ns
   * - Outputs
     - Designed for a 10 pF board load

Test
----

Scan uses ``test_clk``, ``test_mode`` and ``scan_en`` on the north side. The
sixteen chains enter on ``link_data[15:0]`` and leave on ``out_data[15:0]``. In
shift the four groups take turns on successive ``test_clk`` edges, so a tester
shifting at 100 MHz moves each chain at 25 MHz. The chain order and lengths
are in the scan description that the layout flow writes.

Hand-off views
--------------

``make handoff`` writes the GDS with seal ring and fill, the final netlist,
LEF, Liberty at the three corners, SPEF, the SDC of each mode, the scan group
and chain descriptions, and the IR maps of functional and shift mode. Which of
these exist at a given commit is stated in the README.
