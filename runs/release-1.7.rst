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

Layouts
-------

The mended sources go through release 1.6's stages in ``build/r16`` (``make
r16-layout``), each trial from the stage that changed: about 25 minutes from
synthesis to the filled GDS on 8 threads, 10 from the tree stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Delay rounds, lead on placement
     - Routed lead at slow
     - Outcome
   * - 1
     - release 1.6's flow
     - ``buf_2``: 0.810 ns
     - 0.885 ns
     - setup +0.276 ns, hold +0.062 ns, but the lead under its 0.9 ns floor:
       this netlist gains 0.06 ns from placement to routing, release 1.6's
       0.10 ns
   * - 2
     - rounds go on while one brings the lead nearer the middle
     - ``buf_2``, ``buf_2``: 0.904 ns
     - 
     - stopped, over the placement range (0.80 to 0.90 ns)
   * - 3 and 4
     - aim by a gain of 0.08, then 0.06 ns
     - ``buf_4``, ``buf_4``: 0.947 ns
     - 
     - stopped, over 0.92 and 0.94 ns. The first round's step (0.076 ns)
       stood for the cell's, which is 0.121 ns once the gate is unloaded
   * - 5
     - the first round's step not kept
     - ``buf_4``, ``buf_2``: 0.916 ns
     - 0.999 ns
     - the judged layout, below

Layout 5
--------

::

    register delay round 1: sg13g2_buf_4, SRAM advance 0.826 ns
    register delay round 2: sg13g2_buf_2, SRAM advance 0.916 ns
    downsizing: 3402.0 um2 removed, 0 flops lost the allowance
    PASS SRAM clock lead at func_slow: 0.999 ns (range 0.9 to 1.0 ns)

The flow's final reports at slow give setup +0.720 ns in func and +0.255 ns
in capture and shift, and hold +0.032 ns at fast. The lead is 0.619 ns at
typical and 0.414 ns at fast.

Own checks of layout 5 (``make r16-final-checks``, ``r16-netlist-bench``,
``r16-timing-check``, ``r16-handoff-update``), all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - 150 MHz
     - 137 MHz
   * - Standard cells at full load and between frames
     - 7.141 and 0.783 mW (10.97%)
     - 6.929 and 0.730 mW (10.53%)
   * - SRAM macros at full load
     - 0.530 mW
     - 0.545 mW
   * - Shift, cells and macros
     - 11.84 and 1.91 mW
     - the same
   * - IR at 1.25 times, func and shift, VDD and VSS
     - 0.246, 0.239, 0.147, 0.147%
     - 0.225, 0.217, 0.147, 0.147%
   * - Hold buffers
     - 1.28% (376 cells)
     - the same layout
   * - Scan groups
     - +0.3, -0.1, +0.1, -0.3%, all 16 chains shifted
     - the same layout
   * - Output phase paths
     - 18 starts, 0 failures; the planted faults fail (7 of 7 cases)
     - the same netlist
   * - Shift rate tests
     - 3 of 3 planted faults fail the analysis
     - 
   * - Spare map
     - 88 clusters, 2,028 spares, 192.1 um at most
     - 
   * - Equivalence
     - EQUIVALENT with the patched RTL; EQUIVALENT with release 1.5's ECO RTL
       and the output register's patch in enable form, and the three planted
       faults fail it (INCONCLUSIVE, INCONCLUSIVE, NOT-EQUIVALENT)
     - 
   * - Benches on the final netlist
     - release 1.5's bench with ``core_reset_phase``, 21 runs from a random
       start, pass; release 1.2's bench fails only on the revision and the CRC
     - 
   * - Three timings
     - 30 figures, none negative
     - 30 figures, none negative

The func drop is higher than release 1.6's (0.147% on VDD), with the worst
node at the page writer's group 3 leaf buffers beside the input page macros
(918, 1432), still an eighth of the limit.

The power between frames rose by 63 uW over release 1.6's, at 150 MHz from
0.720 to 0.783 mW. By the breakdowns of both layouts, the clock root and
divider's trees draw 58 uW more (441 to 499 uW, the tree builder's buffers on
the new placement), and the coder 20 uW more: ``out_phase``, which toggles at
every core edge, now also reaches the clear logic of the 17 output flops, and
the repair put an inverter and a buffer on it inside the coder (8.3 uW each).
Cells outside the units fell by 15 uW.

Sign-off
--------

Whole runs of both configurations on the build of layout 5 (``--record``, 6
jobs each, side by side, with the kit's extra DRC rules) gave SIGNOFF PASS,
and so did their ``--release`` runs on the same build after the figures were
committed (commit b28639b, 3 jobs each, beside a clean ``make signoff``).

::

    PASS  bench        17 of 17 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    PASS  ir           drop/VDD 0.19731 % (at most 1.6)
    figures: setup_slack_ns=0.289766 hold_slack_ns=0.028698 port_skew_ns=0.2125 power_mw=18.99
    SIGNOFF PASS zsr_chip_power: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS zsr_chip_power_137: 30 passed; not applicable: frozen, levels, faults, record

    all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_power_137: 31 passed; not applicable: frozen, levels, faults

The worst setup is ``out_data[11]`` in capture and shift at slow (+0.290 ns),
the divider flop at a chain's end, against +0.413 ns on release 1.6, partly
because the register trees sit 0.064 ns later behind the larger lead (0.999
against 0.935 ns). The worst hold is an
input page's ``A_DIN`` at fast (+0.029 ns, release 1.6 +0.021 ns).

The draw of mutants over the changed units (``signoff run
signoff/zsr_chip_power_units.toml --only mutants``), with the run length coder
now drawn from, caught 29 of 30 (control 20 of 20), and 23 of 30 (control 19 of
20) by the design's own bench. The survivor is release 1.6's, in the link
reset's acknowledgment.

CI (``.ci/run`` with an empty HOME) passed in 23 minutes on a clean clone of
f479a7b, beside the two whole runs.

A clean ``make signoff`` of b28639b with an empty build folder, in the usual
four lanes, was started beside the ``--release`` runs. When the release
landed, about two and a half hours in, it had rebuilt release 1.7's final DEF
byte for byte (sha256 da0708fe...) and every view of ``handoff/release-1.7``,
passed release 1.7's own checks with the figures above (the new shift
analysis classing the 25 group gates of releases 1.1, 1.4 and 1.5's base as
before), and given SIGNOFF PASS for ``zsr_chip``, ``zsr_chip_150`` and
``zsr_chip_spare``. Its sign-off runs of releases 1.2, 1.3, 1.5's ECO and 1.7
had not ended, and ``release-defs-check`` had not run.

A second clean ``make signoff``, of commit e034b34 (build inputs as b28639b's),
in a fresh clone with an empty build folder, ran from 16:33 to 20:14 and ended
with exit 0: SIGNOFF PASS for ``zsr_chip``, ``zsr_chip_150``,
``zsr_chip_spare``, ``zsr_chip_eco``, ``zsr_chip_r13``, ``zsr_chip_power``
and ``zsr_chip_power_137``, SIGNOFF OPEN for ``zsr_chip_metal`` and
``zsr_chip_metal_137`` (goals, the ``tool:`` rows), release 1.7's final DEF
byte for byte (sha256 da0708fe...), the same own-check figures (full load
7.1413 / 6.9287 mW, between frames 0.7833 / 0.7297 mW) and every released DEF
matched by ``release-defs-check``.

::

    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_power_137: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN zsr_chip_metal (not signed off): 31 passed; open: goals; not applicable: levels, faults
    SIGNOFF OPEN zsr_chip_metal_137 (not signed off): 31 passed; open: goals; not applicable: levels, faults

Specification corrections
-------------------------

Twelve sentences of the interface specification, the design plan and the
integration notes were corrected or completed against release 1.7's sources
(the build's patched RTL of the release, ``build/r16/source``); no source,
test or layout changed. How each statement was settled:

- Threshold at or above, reset 1: ``config_bank.sv`` and the scanner's
  compare.
- Bits outside a register's fields and the count of a frame-start burst:
  the register bank takes only the listed bits, and the receiver loads the
  burst length from bits [5:0] for both burst types.
- ``OVERRUN``: the page writer sets its flag only on a pair dropped at a page
  that finds no free input page (``pair_drop``), and the coder carries it to
  the first frame sent for a later page.
- Two frames for a page whose first 4,080 counters hold more than 2,032 hits:
  the scanner's credit and ``cont_now``. A one-off bench run on the RTL
  (three pages alone, threshold 1,000) gave 2,048 entries in one frame for
  2,032 hits in the first 4,080 counters and 16 in the last word, in the short
  and the long form, and 2,033 entries in two frames, one with ``CONT``, for
  2,033 hits in the first 4,080.
- 4,101 words and 8,202 core cycles: four header words, 4,096 entry words and
  the CRC, two core cycles a word.
- ``out_clk`` and ``link_hold`` after ``rst_n``: the divider's reset is the
  chip reset synchronizer's, and ``link_hold`` falls two core edges after the
  page writer's and the FIFO read side's synchronizers release. A one-off
  probe gave the first ``out_clk`` rise at the third ``core_clk`` edge and
  ``link_hold`` falling at the fourth, for six phases of ``rst_n`` on the RTL
  and two phases and three random start states on the final netlist; the
  synchronizer's late case adds one edge. The link domain left reset 11.5 to
  19.5 ns after ``rst_n`` in nine phase pairs, before ``link_hold`` fell
  (22.2 to 27.0 ns).
- Resume within 8 ``out_clk`` cycles between frames: the coder holds the
  next closed page's first word ready while ``host_ready`` is low. The bench
  checks the bound in a paused frame only; a one-off copy of it, armed also
  while a closed page waits between frames, saw at most 3 edges in
  ``test=dense`` and ``test=overrun`` (one such stall each) and in
  ``test=backpressure`` (58 stalls).
- Capture: the bench run ``test=test_mode`` counts the words on
  ``out_valid`` and waits for ``link_hold`` to fall in capture.

The one-off benches were not kept; they are not results of ``make``.
