Clock trees and routing
=======================

The first pass from placement to a routed layout (commit beea6ed) took about
75 s on 4 threads, 8 for the detailed route.

.. code-block:: text

   global route   overflow 0, usage 6.95%
   antennas       16 diodes, 0 left
   detailed route 0 violations, 1.457 m of wire, 141k vias
   cells          18,443 (333,882 um2) + fillers; 555 clock buffers, 585 scan_en tree,
                  604 hold, 104 pad delay
   hold cells     2.07% of cell area

The twelve SRAM clock pins come off the root before the register trees and
hang on their own tree. Three buffers ahead of the register trees give the
advance:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM advance
     - Register latency, mean
   * - slow
     - 0.902 ns
     - 2.415 ns
   * - typical
     - 0.571 ns
     - 1.564 ns
   * - fast
     - 0.381 ns
     - 1.074 ns

The first sign-off timing of the routed layout failed in the test modes and
barely in func:

.. code-block:: text

   output_setup/capture/slow  -1.6354 ns  u_run_length_coder/out_valid/Q to out_valid
   removal/capture/slow       -0.5893 ns  rst_n to u_test_control/phase[0]/RESET_B, 81 endpoints
   hold/capture/slow          -1.0099 ns  host_ready to u_host_ready_sync/stage/D
   setup/func/slow            -0.0316 ns  link_data[4] to u_run_length_coder/entry_select[12]/SCD
   routing top_layer          51 nets above Metal5 (ports on the bond pads' TopMetal2)
   electrical                 19 output pads over the pad's Liberty limits (10 pF board load)

Causes and fixes, all in the following commits:

- ``out_valid`` carried 2.7 ns of hold delay for the host in every mode.
  ``out_valid`` now passes a test-mode mux like the data pins and the delay
  sits on its functional input (f84e218).
- The functional mode's asynchronous exceptions on ``rst_n`` and
  ``host_ready`` hid the tester's hold from repair. Repair now takes those
  paths back (f84e218).
- A chain that started on a core-root flop took ``link_data`` into the core
  clock domain in func mode. Every chain now starts on link-root flops and
  ends next to its scan-out mux (9dc394c).
- The signal ports moved to the bond pads' Metal5, and the board load is
  listed against the output pads' Liberty limits (f84e218, 29d7f86).

On a trial build with these changes the sign-off command passed slack (63 of
63 items, setup +0.139 ns, hold +0.110 ns), electrical, structure, crossings
and routing.
