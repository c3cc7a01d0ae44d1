Release 1.7: the output register in a core reset
================================================

Release 1.7 is release 1.6's function with one RTL change: the coder's output
register keeps to the ``out_clk`` phase through a core reset. It is laid out
anew by release 1.6's flow, keeps revision 2, and is signed off at 150 and
137 MHz. The shift power analysis was corrected on the way and run again on
release 1.6's layout too.

The output register in a core reset
-----------------------------------

The register bank raises ``core_reset_request`` at whichever core edge follows
the write of ``CORE_RESET``. In release 1.6 the output register (``out_valid``,
``out_data``) took its asynchronous clear from the core domain's reset, so when
that edge was one at which ``out_clk`` falls, the pins cleared in the middle of
an ``out_clk`` period, one core period before the host's sampling edge. The
setup multicycle on the host pins covered that path, and the testbench's output
phase check let a core reset clear ``out_valid`` at any edge, so neither saw it.

The patch ``eco/power/sync_output_clear_rtl.patch`` keeps the register's
asynchronous clear on the chip reset alone and clears it at the ``out_phase``
edge while the core domain is in reset. The coder's gate opens while the coder
is not released, so its clock runs through the reset and the clear always comes
one or two core cycles after the request.

The bench patch adds the run ``core_reset_phase``: fourteen long frames, each
cut by a ``CORE_RESET`` once 20 words have left, written in a link cycle chosen
so that the resets fall in each quarter of the ``out_clk`` period. The run
checks the output phase with no exemption for core resets and measures at the
pins (``link_hold``'s rise against ``out_clk``) which phase each reset met.

.. list-table:: ``core_reset_phase``, seed 1
   :header-rows: 1

   * - Sources
     - 137 MHz
     - 150 MHz
     - 137 MHz, 8-wide scanner
     - 150 MHz, 8-wide scanner
   * - Release 1.6
     - 6 resets at the rising phase, 8 at the falling; 8 phase errors
     - 7 and 7; 7 phase errors
     - 8 and 6; 6 phase errors
     - 7 and 7; 7 phase errors
   * - Release 1.7
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

::

    run core_reset_phase: 14 core resets, 6 at the rising and 8 at the falling phase of out_clk
    BENCH FAIL out_valid/out_data changed 7.300 ns after the rising edge of out_clk at 23648.351 ns

Every failure on release 1.6 is at a falling-phase reset. Over seeds 2 to 13 at
both clocks release 1.6 always failed and release 1.7 always passed, and seeds
1 to 60 at 137 MHz on release 1.7 passed with at least four resets at each
phase. On release 1.6's synthesized netlist the run fails as on its RTL. With
the strict check left off, release 1.6 passes, which is how the exemption hid
the fault. The other 24 runs print the same lines with and without the patch.

The new check ``scripts/output_phase_paths.tcl`` walks back from ``out_data``
and ``out_valid`` through the timing graph with the arcs from clear pins turned
on. Release 1.6's synthesized netlist fails it:

::

    FAIL u_core/u_config_bank/core_reset_request$_DFFE_PN0P_ -> out_valid through ... u_core/u_run_length_coder/out_valid$_DFFE_PN0P_/RESET_B ...
    FAIL u_core/u_core_reset_sync/synced$_DFF_PN0_ -> out_valid through ... u_core/u_run_length_coder/out_valid$_DFFE_PN0P_/RESET_B ...
    output phase paths: 19 startpoints launched by core_clk (17 output register flops, 0 chip reset flops through the clear pins), 1 not launched by core_clk, 51 core_clk paths listed by the timer (0 pins at its limit), 2 failures

Release 1.7's final netlist passes with 17 output register flops and the chip
reset synchronizer through the clears as the only starts.

Shift power
-----------

The shift analysis set every latch clock gate's output to the group rate. The
four page gates have ``SCE`` on ``test_mode`` and pass every test clock edge in
shift, so their trees and the twelve ``A_CLK`` pins were counted at a quarter
of their rate. Each gate now takes the rate that its ``SCE`` gives it. On the
same layouts, before and after, at 1.25 times for the drop:

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells
     - Macros
     - Shift IR VDD
     - Shift IR VSS
   * - Release 1.6, as released
     - 11.79 mW
     - 1.36 mW
     - 0.145%
     - 0.179%
   * - Release 1.6, corrected
     - 11.96 mW
     - 1.91 mW
     - 0.178%
     - 0.181%
   * - Release 1.7's first layout, as before
     - 11.70 mW
     - 1.36 mW
     - 0.143%
     - 0.143%
   * - Release 1.7's first layout, corrected
     - 11.88 mW
     - 1.91 mW
     - 0.145%
     - 0.145%

Release 1.6's layout was rebuilt at its tag for this (final DEF sha256
7b757e4f..., as released), and its shift IR maps in ``handoff/release-1.6``
are replaced by the corrected ones. The old script on that layout gives the
released maps byte for byte. The shift case does not depend on the core clock,
so the 137 MHz figures are the same.
