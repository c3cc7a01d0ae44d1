Release 1.6: first layouts of the base of revision 2
====================================================

Release 1.6 is a new base of the die with release 1.5's function, power changes
and revision 2 (specification "Power recovery"). This record covers its first
layouts at 150 MHz, the same layout judged at 137 MHz, and the first sign-off
runs. The release is not signed off yet, and the open items are listed at the
end.

Sources and flow
----------------

The patches of ``eco/power`` go on release 1.5's metal copy (``make
r16-source``): four SRAM page gates, 19 register-level gates on the link FIFO's
words and the page writer's input word, packing slots and page records, and
revision 2. The base is laid out by the grade's stages in ``build/r16``
(``make r16-layout``) with the spare stage and ``ZSR_POWER_RECOVERY=1``: the page
gates join the root beside the multiplexer after the register trees are built,
the unit gates are held at the root while the tree builder runs, the SRAM
clock's lead is made by delay cells behind the 20 core unit gates, and the
register-level gates are cloned per scan group. The same final layout is
copied to ``build/r16_137`` and timed at 7.299 ns.

Trials
------

Each trial ran from the stage that changed, about 10 minutes to the filled GDS
on 8 threads.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Lead at slow
     - Routed setup, capture and shift at slow
     - Routed hold, slow and fast
     - Outcome
   * - 1
     - first flow
     - 1.025 ns (three delay rounds)
     - +0.040 ns
     - -0.133 and -0.083 ns (divider flop to a coder flop's scan input)
     - lead over 1.0 ns; hold miss
   * - 2
     - rounds held to 1.0 ns, divider flop at a chain's end
     - 0.998 ns
     - -0.035 ns (``out_data[1]`` from a scanner flop)
     - +0.122 and +0.041 ns
     - 0.816 mW between frames, 7.105 mW at full load; the review found the
       register-level gates never cloned
   * - 4
     - gates cloned by whole name (19 gates, 31 clones), one buffer at the gate
       and one beside each page's macros, last round with a smaller cell
     - 0.914 ns (two rounds)
     - +0.081 ns
     - +0.206 and +0.056 ns
     - 0.720 mW between frames, 7.140 mW at full load; release 1.5's
       ``test_mode`` run failed, since ``test_mode`` held the register-level
       gates open in capture too
   * - 6
     - register-level gates held open in shift only (``scan_shift``)
     - 0.914 ns
     - +0.261 ns
     - +0.203 and +0.058 ns
     - bench 17 of 17
   * - 7
     - downsizing after the last repair
     - 0.916 ns
     - +0.251 ns
     - +0.211 and +0.061 ns
     - 2,578 um2 removed, no flop lost the allowance; the core was 3.8 um
       narrower than release 1.5's, so the ring's feed points moved off the
       sign-off's
   * - 8
     - release 1.5's core side kept
     - 0.972 ns (two rounds and a ``sg13g2_buf_2``)
     - -0.055 ns, -0.053 ns after the routed ECO round
     - +0.209 and +0.056 ns
     - the judged layout, below

The review of the plan (design review, eighth round) ran on layout 1 and found
the clones missing, the scan outputs short and the spare reach measured to a
cluster's middle; its rows carry the fixes.

Layout 8
--------

The tree stage's report, func mode at slow:

::

    register delay round 1: sg13g2_dlygate4sd1_1, SRAM advance 0.685 ns
    register delay round 2: sg13g2_dlygate4sd1_1, SRAM advance 0.874 ns
    register delay round 3: sg13g2_buf_2, SRAM advance 0.972 ns
    downsizing: 464 of 607 cells took a smaller drive
    downsizing: 1836.2 um2 removed, 0 flops lost the allowance

The downsizing step's table of D-pin slack (``4_cts_sizing.rpt``): the timing
engine's own power recovery at a 1.075 ns margin resized nothing, because the
design's worst path is below that margin, so the stage downsizes by its own
pass.

The flow's final reports are clean in func at all three corners and in capture
and shift at typical and fast; capture and shift at slow miss by 53 ps on three
scan outputs. The path is the last flop of chain 1, which clocks 3.26 ns after
``test_clk``: 1.33 ns to the root multiplexer through the test clock's pad
tree, 0.65 ns to its gate, 0.58 ns in the delay cells and 0.69 ns in the unit
tree below the gate, which now runs from the root to the group's place. The
4.5 ns of the output pad into 10 pF leave nothing.

::

    fail output_setup/capture/slow_1p08V_125C: -0.025707 ns (at least 0),
      u_core/u_scanner/group_counters[100]$_DFFE_PP_/Q to out_data[1]; 3 of 19 endpoints miss

Own checks on layout 8 (``make r16-final-checks`` and the power runs):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Feed points against the sign-off's
     - match the 12 supply pads
   * - Standard-cell power at full load, 150 MHz (target 7.82 mW)
     - 7.358 mW (release 1.5's base: 9.205 mW)
   * - Macros at full load
     - 0.530 mW (release 1.5's base: 4.456 mW)
   * - IR drop at 1.25 times the full-load power
     - VDD 0.151%, VSS 0.184% (limit 2%)
   * - Shift power with random fill
     - FAIL: 4 spare flops (``spare_c20_flop_1``, ``spare_c21_flop_1``,
       ``spare_c28_flop_1``, ``spare_c29_flop_1``) take the synchronizers'
       root net, so the analysis finds them at the test clock's rate, not
       the group's
   * - Power between frames, 150 and 137 MHz
     - see below
   * - Scan checks, spare map, equivalence, netlist bench
     - not run: ``make r16-final-checks`` stops at the shift power analysis

Sign-off runs on layout 8 (``signoff/zsr_chip_power.toml`` at 150 MHz and
``zsr_chip_power_137.toml``, 4 jobs each, side by side): at 137 MHz every check
that had ended passed but ``slack`` (the scan outputs above) and ``rtl``, which
stopped on reading the link FIFO's words as a memory of eight write ports:

::

    ERROR rtl  0 of 1 items passed
      error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Fixed after layout 8
--------------------

Commit 3f5cc0f declares the FIFO's words as a packed array, so that they read
as plain registers, and keeps the spare flops of the base of revision 2 off
ungated clocks. Neither is in layout 8, and no layout with them has been judged.

Open
----

- The scan outputs in capture and shift at slow (-0.026 ns at sign-off, -0.053
  ns in the flow's reports). The lead is at the bottom of its range only when
  the rounds land there; layout 8 needed a third round. The levers not yet
  tried are the test clock's pad tree (1.33 ns to the root multiplexer) and a
  chain's last flop clocked ahead of the delay cells, where its own paths have
  the slack for it (design review, row 62).
- The ``rtl`` check and the shift power analysis, on a layout from 3f5cc0f.
- The breakdown of the new base, the register-level gates' share of open
  cycles, the clock-tree stage's report in the hand-off, the hand-off views and
  their ``[[rebuilt]]`` entries, the mutants on the changed units, and a clean
  ``make signoff`` of releases 1.1 to 1.6.
