Reset structure
===============

The first whole sign-off run on the placed layout (commit 899f27d) failed
``crossings`` with the raw reset reaching 755 core registers and the clock
gates' enables:

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_core.u_compactor_gate.u_cell.GATE, which is
     no flip-flop, rst_n reaches u_core.u_config_bank_gate.u_cell.GATE ... and 716 more

Two causes. Synthesis had mapped each reset synchronizer's bypass
``test_mode ? arst_n : synced`` as ``(arst_n & test_mode) | (arst_n & synced)``,
which is equal while the flops are reset with ``arst_n``, but lets the raw
reset reach every register in func mode and glitch with it:

.. code-block:: text

   sg13g2_nand2_1 _08_ (.Y(_03_), .A(arst_n), .B(synced));
   sg13g2_nand2_2 _09_ (.Y(rst_n), .A(_02_), .B(_03_));

The bypass is now a kit mux in the ``reset_sync`` wrapper. Second, the clock
gates' open-in-reset terms and the page writer's link restart used the reset
nets as data. Each gated clock now has a release flop, low in reset and for
one edge after, which stands for its reset in those places.

After the change (commit 76c41b3) the trial build passes ``crossings``
(12 of 12 items), the bench passes, and the placed netlist is proved equal to
the RTL.
