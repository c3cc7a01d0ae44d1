Release 1.6: the base of revision 2
===================================

Release 1.6 is a new base of the die with release 1.5's function, power changes
and revision 2 (specification "Power recovery"). This record covers its layouts
at 150 MHz, the same layout judged at 137 MHz, and the sign-off runs on the
layout of commit 8aceb6f.

Sources and flow
----------------

The patches of ``eco/power`` go on release 1.5's metal copy (``make
r16-source``): four SRAM page gates, 19 register-level gates on the link FIFO's
words and the page writer's input word, packing slots and page records, and
revision 2. The base is laid out by the grade's stages in ``build/r16``
(``make r16-layout``) with the spare stage and ``ZSR_POWER_RECOVERY=1``, and
the final layout is copied to ``build/r16_137`` and timed at 7.299 ns. Each
trial ran from the stage that changed, about 10 minutes to the filled GDS on
8 threads.

Trials
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Lead at slow, routed
     - Routed setup, capture and shift at slow
     - Outcome
   * - 1
     - first flow: page gates at the root, unit gates held there, three
       delay rounds behind the core unit gates
     - 1.025 ns on placement
     - +0.040 ns
     - hold -0.133 ns from the divider flop into a coder flop's scan input
   * - 2
     - rounds held to 1.0 ns, divider flop at a chain's end
     - 0.998 ns on placement
     - -0.035 ns (``out_data[1]``)
     - 0.816 mW between frames, 7.105 mW at full load; the review found the
       register-level gates never cloned (row 61)
   * - 4
     - gates cloned by whole name (19 gates, 31 clones), two buffers per page
       tree
     - 0.914 ns on placement
     - +0.081 ns
     - 0.720 mW and 7.140 mW; release 1.5's ``test_mode`` run failed, since
       ``test_mode`` held the register-level gates open in capture too
   * - 6 and 7
     - register-level gates open in shift only (``scan_shift``), downsizing
     - 0.916 ns on placement
     - +0.251 ns
     - bench 17 of 17; the core was 3.8 um narrower than release 1.5's, so the
       feed points moved off the sign-off's
   * - 8
     - release 1.5's core side kept
     - 1.084 ns
     - -0.053 ns
     - sign-off: ``slack`` short on three scan outputs, ``rtl`` stopped on the
       FIFO's words read as a memory, four spare flops on the synchronizers'
       root net in the shift power analysis
   * - 9
     - FIFO words as a packed array, spare flops on gated clocks only, test
       clock fed to the root multiplexers directly
     - 1.087 ns
     - +0.340 ns
     - lead over its range: the routed lead reads 0.10 ns over the placement
       estimate
   * - 11
     - delay rounds aimed 0.10 ns low on placement
     - 0.980 ns
     - +0.340 ns
     - sign-off passed every check but ``clocks``: port skew 0.689 ns in
       capture and shift, the link registers 0.69 ns ahead of the mean
   * - 12
     - two delay cells on the link multiplexer's test input
     - 
     - +0.363 ns
     - the power breakdown refused the page gates' output nets, which kept the
       synthesis's signal use
   * - 13
     - every gate output a clock net
     - 0.898 ns
     - +0.470 ns
     - lead 2 ps under its range
   * - 14
     - each delay round takes the cell that lands nearest the middle
     - 0.935 ns
     - +0.400 ns
     - the judged layout, below

Layout 14
---------

The tree stage's report, func mode at slow:

::

    test clock: a trunk buffer beside the pad and one beside each of 2 root multiplexers
    register delay round 1: sg13g2_dlygate4sd1_1, SRAM advance 0.713 ns
    register delay round 2: sg13g2_buf_4, SRAM advance 0.846 ns
    test clock at slow: 3240 registers from 2.033 to 2.760 ns, mean 2.632 ns
    test clock at slow: 3240 registers from 2.398 to 2.760 ns, mean 2.684 ns
    2 delay cells on the link root's test input
    downsizing: 2950.2 um2 removed, 0 flops lost the allowance

The routed lead is 0.935 ns at slow, 0.573 ns at typical and 0.377 ns at fast.
The downsizing step's D-pin slack at 150 MHz, all modes at slow, before and
after (the timing engine's own power recovery at a 1.075 ns margin resized
nothing, because the design's worst path is below that margin):

::

    slack (ns)         before    after
    0.075 to 0.5           66       66
    0.5 to 1.0            207      207
    1.0 to 1.075           35       35
    1.075 to 2.0          807      861
    2.0 to 4.0            968      938
    4.0 to Inf            941      917
    flops that lost the allowance: 0

Sign-off runs of layout 14 (``signoff run`` on both configurations, 4 jobs
each, side by side, whole runs with the kit's extra DRC rules): every check
passed at both clocks but ``rebuilt``, whose committed views did not exist yet
when the runs began, and ``record``, which had no row yet. The runs with
``--record`` followed once the views were committed.

::

    PASS  slack        63 of 63 items passed
    PASS  clocks       18 of 18 items passed
    PASS  mutants      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    PASS  ir           drop/VSS 0.13611 % (at most 1.6)
    figures: setup_slack_ns=0.413206 hold_slack_ns=0.021057 port_skew_ns=0.3057975 power_mw=18.98

Own checks of layout 14 (``make r16-final-checks``, ``r16-netlist-bench``,
``r16-timing-check``, ``r16-handoff-update``): power at full load 7.134 mW and
between frames 0.720 mW at 150 MHz (10.09%), 6.923 and 0.671 mW at 137 MHz
(9.69%); IR at 1.25 times at most 0.179%; scan groups +0.1, 0.0, +0.3 and
-0.4%, all 16 chains shifted; hold buffers 1.42%; the routed lead in range;
spare map within 190.8 um to the farthest cell; EQUIVALENT with the patched
RTL, 49 gate clones folded; release 1.5's bench with ``+revision=2``, 20 runs
on the final netlist from a random start; release 1.2's bench failing only on
the revision and the CRC; the three timings within 32 ps, none negative.

Equivalence with release 1.5's ECO RTL
--------------------------------------

A first attempt synthesized a copy of release 1.6's RTL with the revision set
to 1 and compared it with release 1.5's ECO RTL. The checker found the macros'
``A_CLK`` pins different, since the page gates gate them by design, and no
partner for the 428 registers behind the new gates.

::

    diagnosis: 428 registers have no partner
    Verdict: NOT-EQUIVALENT (exit 1)

``make r16-equivalence-r15`` now compares the final layout's netlist itself,
with the scan groups' gate clones folded as for the patched RTL, in enable
form. The 23 new gates come out: each register behind one moves to the gate's
clock with a hold multiplexer selected by ``GATE`` or ``SCE``, which is what a
latch-based gate passes cycle by cycle, and each macro behind a page gate moves
to it with ``A_MEN`` ANDed with the same enable. The second rule rests on the
kit's SRAM model, which makes no access and keeps ``A_DOUT`` on an edge with
``A_MEN`` low. The checker then compares each macro's ``A_MEN`` with release
1.5's, so it holds only if every access of release 1.5 falls in a cycle in which
the page gate is open. Nine scan lockup latches behind the new gates feed only
scan data inputs and move as they are. Revision 1 is set the way a revision
is changed on the die: the nets of revision bits 0 and 1 move to their tie
partners of the other value. The job is the one used for the patched RTL, with
``scan_en`` and ``test_mode`` at 0, so the proof covers the functional mode.

::

    enable form: 23 new gates taken out, 490 registers given a hold multiplexer,
      12 macros' A_MEN gated, 9 scan lockup latches moved, revision set to 1
    Verdict: EQUIVALENT (exit 0)

So every register of release 1.6 holds, cycle by cycle, what its partner in
release 1.5 holds, and the new gates change no register's content. No data
gating was added, so no register's content is changed on purpose and none had
to be named. ``make r16-equivalence-r15-test`` puts one fault at a time into
the copy, and the check fails on each:

.. list-table::
   :header-rows: 1

   * - Fault
     - Verdict
   * - Revision 2 kept
     - INCONCLUSIVE (exit 2, no trace reached a port)
   * - Input word's gate held open
     - INCONCLUSIVE (exit 2)
   * - A page 0 macro enabled by page 1's gate
     - NOT-EQUIVALENT (exit 1)

Capture mode is not covered by this proof (``test_mode`` is held at 0). There,
the page gates are forced open and the register-level gates keep their enables,
and only the bench's ``test_mode`` run exercises it.

Mutants of the changed units
----------------------------

``signoff/zsr_chip_power_units.toml`` draws the mutants from the units that the
power patches change (link FIFO, page writer, both banks, the core) and the top,
which the command always draws from, and simulates every other unit as written.
On release 1.6's sources the chip bench caught 19 of 30, and 17 of 20 in control
logic. Release 1.6's own runs then went in as an extra bench, since the
design's bench takes at most twelve runs and no bound module: writes with bit 2
set to every address but ``SOFT_RESET``, frames of 2, 65 and 1 pages each
followed by a page that must be dropped, both input pages in capture, and a
clock watch bound into every macro. Each was seen to fail on an edited model or
expectation. They caught the address alias, the page index bit 6, the last page
and a capture access.

.. list-table::
   :header-rows: 1

   * - Draw over the changed units
     - All logic
     - Control logic
   * - Sources before the register-level gates
     - 25 of 30
     - 17 of 20
   * - Release 1.6's sources, chip bench
     - 19 of 30
     - 17 of 20
   * - With release 1.6's extra bench
     - 21 of 30
     - 19 of 20
   * - With the clock, gate, reset and data clock watches (commit 82865ae)
     - 29 of 30
     - 20 of 20

::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    note: all: 63.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

Four of the nine survivors held a unit gate open longer and changed power
alone, and two stopped a register-level gate opening in shift, which only scan
chains show. One left the link FIFO's write reset synchronizer in place in
test modes, one clocked an output read data register on the other edge, and
one is in the link reset's acknowledgment. Each of the first eight then got a
watch that checks what the specification says of it: a watch in the cell of
every clock gate (no edge between frames but the divider's, every edge through
the 23 new gates in shift, unit gates staggered one edge in four), a watch in
the bypass multiplexer of every reset synchronizer (``rst_n`` follows the pin
in the test modes) and a watch in every ``sram_256x64`` (``data_clk`` rises
with its root clock). Each watch was seen to fail on a copy of the RTL with
one edit, and when its file is left out. With them the draw catches 29 of 30:

::

    PASS  mutants      16 of 16 items passed, 605 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: all: 63.3% by the design's own bench alone, which is what binds at a release
            note: survivor 16 (all): ...zsr_core.sv:236: u_core.link_released stuck at 0 in '!link_released', in the logic of u_core.link_reset_ack

The survivor sets the link reset's acknowledgment at all times. The link
domain's release flop falls as soon as the link reset asserts, so the true
acknowledgment reaches the bank within three core cycles, inside the 16 the
bank waits anyway. This is reasoning, not a proof. The design's own bench, the
twelve runs of release 1.5's bench, still catches 19 of 30, and it is what a
release run counts. That bench must run unchanged and the design description
holds at most twelve runs, so the target stays open for it. The whole-design
draw of the sign-off configurations with the new watches catches 30 of 30 with
the extra benches (2 proved equivalent) and 27 of 30 by the design's bench
alone, as before, at 150 and at 137 MHz. The data clock watch binds into
``sram_256x64``, which those draws flatten away, so it runs in the
changed-units draw alone.

Release 1.5's tool row, retried
-------------------------------

``signoff run signoff/zsr_chip_metal.toml --only goals,frozen`` with the
installed command (1.6d) on release 1.5's ECO gave the same count as before:
``frozen`` 6 of 6, and ``goals`` 1 cell added and 1 removed, where the ECO adds
and removes none (the two instances with no connected pin). The ``tool:`` rows
stay, and ``make metal-cells`` still stands in.

::

    PASS  frozen       6 of 6 items passed
    fail cells_added: 1 (at most 0)
    fail cells_removed: 1 (at most 0)

Clean make signoff
------------------

``make signoff`` from a clean clone of e7932fc with an empty build folder ran
four lanes side by side on 15 cores (releases 1.1 to 1.3; the 150 MHz grade;
release 1.5's base and ECO; release 1.6) and exited 2 after 2 hours 24 minutes
(2:23:36 wall clock). It rebuilt release 1.6's final DEF byte for byte
(sha256 7b757e4f...). The final DEFs of releases 1.1 to 1.5 matched their
sums, and every own check passed on every layout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``zsr_chip``, ``zsr_chip_eco``, ``zsr_chip_r13``, ``zsr_chip_150``, ``zsr_chip_spare``
     - SIGNOFF PASS
   * - ``zsr_chip_metal``, ``zsr_chip_metal_137``
     - SIGNOFF OPEN, ``goals`` (the ``tool:`` row)
   * - ``zsr_chip_power``
     - SIGNOFF FAIL, ``rebuilt`` only: ``clock_tree.rpt`` was not built ahead
       of the run in the release 1.6 lane
   * - ``zsr_chip_power_137``
     - SIGNOFF FAIL, ``rebuilt`` only: the committed 137 MHz Liberty views
       were those of layout 12, because the 137 MHz make holds the copied
       database as built and did not write them again for layout 14

::

    error run: rebuilt.built: there is no file build/r16/layout/clock_tree.rpt
    fail handoff/release-1.6/137_zsr_chip_slow.lib: 144 entries differ from build/r16_137/handoff/zsr_chip_slow.lib

Commit 6abd697 makes the 137 MHz views and reports depend on the copy's stamp,
4e7f3de commits the 137 MHz Liberty views of layout 14 (the read-back at
137 MHz then passes at all three corners in the working build), and 3db9995
builds the breakdown, clock report and gate shares in the lane before its
sign-off runs. In the same clean build, checked out at 3db9995, those three
targets rebuilt nothing that differs from the committed copies, and both
configurations were run again: SIGNOFF PASS for both, 31 checks passed in
each with the extra DRC rules.

A clean run of the fixed commit 062eaa8 was stopped after 1 hour 43 minutes,
with SIGNOFF PASS for six configurations (``zsr_chip``, ``zsr_chip_150``,
``zsr_chip_spare``, ``zsr_chip_power``, ``zsr_chip_eco``,
``zsr_chip_power_137``), to free memory for a clean run of 3b826f2, which adds
the enable-form equivalence and release 1.6's extra bench. With both running
the machine had 5 GB of its 47 GB left.

``make signoff`` from a clean clone of 3b826f2 with an empty build folder ran
the same four lanes and exited 0 after 2 hours 28 minutes (2:28:04 wall
clock). It rebuilt release 1.6's final DEF byte for byte (sha256
7b757e4f...), the final DEFs of releases 1.1 to 1.5 matched their sums, and
every own check passed, the equivalence with release 1.5's ECO RTL and its
three faults included.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``zsr_chip``, ``zsr_chip_eco``, ``zsr_chip_r13``, ``zsr_chip_150``, ``zsr_chip_spare``
     - SIGNOFF PASS
   * - ``zsr_chip_power``, ``zsr_chip_power_137``
     - SIGNOFF PASS, 31 checks each, with the extra DRC rules
   * - ``zsr_chip_metal``, ``zsr_chip_metal_137``
     - SIGNOFF OPEN, ``goals`` (the ``tool:`` row, the same count with 1.6d)

The ``--release`` runs of both power configurations on the same build passed
(1,023 s and 939 s of wall clock, 4 jobs each). At a release the mutant check
counts the chip bench alone: 27 of 30 (2 proved equivalent), 19 of 20 in
control logic, where the whole run with the extra benches catches 30 of 30.

::

    PASS  mutants      2 of 2 items passed, 910 s
    PASS  drc          3 of 3 items passed, 1020 s
    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults

The tag ``release-1.6`` is set at 3b826f2.

After the release
-----------------

``make signoff`` from a clean clone of 2529376, which changes only documents
after 3b826f2, with an empty build folder in the same four lanes exited 0 after
3 hours 42 minutes (13,294 s). The machine also ran the mutant draws below for
part of that time. Every configuration gave the verdict of the release run,
release 1.6's final DEF came out byte for byte (sha256 7b757e4f...), and the
final DEFs of releases 1.1 to 1.5 matched their sums. The ``tool:`` row of
release 1.5's ECO was tried again with the installed command (1.6d) in that
run, with the same count:

::

    fail cells_added: 1 (at most 0) [open: tool: counts 1 cell added and 1 removed ...]
    fail cells_removed: 1 (at most 0) [open: tool: the same count as cells_added ...]
    SIGNOFF OPEN zsr_chip_metal_137 (not signed off): 31 passed; open: goals; not applicable: levels, faults

Commit 82865ae adds the clock gate, reset bypass and data clock watches to the
extra benches (section "Mutants of the changed units"). On that build, with
release 1.6's sources patched again from 0cb9be5, whole runs of both power
configurations passed with the new benches, 31 checks each with the extra DRC
rules (2,058 s and 2,270 s at 7 jobs each). The whole-design draw is unchanged
at both clocks: 30 of 30 with the extra benches (2 proved equivalent), 27 of 30
by the design's bench alone, 19 of 20 in control logic.

::

    PASS  mutants      2 of 2 items passed, 1514 s
    PASS  drc          3 of 3 items passed, 2052 s
    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_power_137: 31 passed; not applicable: frozen, levels, faults

The ``--release`` runs of both power configurations on the same build passed
as well (1,218 s and 1,279 s at 6 jobs each). At a release the mutant check
counts the design's bench alone, 27 of 30 at both clocks, with the three
survivors of the release run (the shift guard's access mutant, an input page
gate's enable held high, and the restart address bit that release 1.6's
``config_alias`` run catches).

::

    PASS  mutants      2 of 2 items passed, 987 s
    SIGNOFF PASS zsr_chip_power: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS zsr_chip_power_137: 31 passed; not applicable: frozen, levels, faults

CI (``.ci/run`` with an empty HOME) passed in 815 s on a clean clone of
0cb9be5.
