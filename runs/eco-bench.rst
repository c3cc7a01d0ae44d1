ECO bench for the threshold rule
================================

Release 1.2 makes a counter a hit when it is at or above ``THRESHOLD`` and
resets the register to 1 ("Threshold rule change in release 1.2"). The chip
bench and its reference model are released files, so the bench follows the new
rule through two patches in ``eco/``, one for the model and one for the bench,
which ``make eco-source`` applies to the copy of ``rtl/`` and ``tb/`` beside the
RTL patch. The ECO's sign-off configuration runs the patched bench on the
patched RTL, and the shift guard bench on the patched copy as its extra bench.

The model compares with ``>=`` and resets the threshold to 1, and its frame
checker keeps word 2 of the last frame for the bench to read. In the bench, a
hit value is now the threshold itself in 6% of cases, and a background count
lies below the threshold with the count just below it in 3% of cases, so every
run meets both sides of the edge. Two pages of the ``config`` run that must hold
no hit at threshold 50 now hold counts from 0 to 49.

Edge cases
----------

Each edge page is sent once the output has drained. When it has left, the bench
checks the number of entries against what it placed, the number of frames, and
word 2, on top of the model's word-by-word check of every frame. The figures are
those of the ECO run below, seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Page
     - Model expects
     - Seen
   * - ``config``
     - Threshold 0x5A7, 25% of counters at offsets 0, -1, +1, -7, +8, -16,
       +16, -256 and +256 from it, the first and last counter equal to it
     - 628 entries, the 217 equal counters among them, one frame, word 2 0x5A7
     - as expected
   * - ``config``
     - Threshold 4095, 2% saturated plus the first and last counter, 10% at
       4094
     - 85 entries, all of them 4095, one frame
     - as expected
   * - ``config``
     - Threshold 0, every counter zero
     - 4,096 entries in two frames, the first with ``CONT``
     - as expected
   * - ``config``
     - Threshold 0, 2% of counters non-zero
     - 4,096 entries in two frames
     - as expected
   * - ``chip_reset``
     - No configuration since power-on: zeros, ones and higher counts
     - every non-zero counter, 185 entries, word 2 is 1
     - as expected
   * - ``chip_reset``
     - The same after ``rst_n`` in mid-traffic
     - 207 entries, word 2 is 1
     - as expected

The page of 4,096 hits fills both output pages exactly, 2,048 entries each, so
it needs two frames and no third.

The patched bench was also run in the simulator on three RTL copies that break
the rule, to see that the edges are checked and not merely run.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``config``
     - ``chip_reset``
   * - Released (old compare, reset 0)
     - fails, first at the entry count of the first page
     - fails, word 2 is 0 on the power-on page
   * - New compare, reset 0
     - passes
     - fails, a ``CONT`` frame of 2,048 entries on the power-on page, where
       185 were expected
   * - Old compare, reset 1
     - fails
     - fails, too few entries on the power-on page

Checks
------

``signoff run signoff/zsr_chip_eco.toml --only lock,design,bench,mutants,coverage
--out build/signoff/eco_function -j 4`` at commit 8cf50ba, after ``make
eco-source``, passes every group. The release's configuration, run the same
way by ``make function`` on this branch, gives the same figures as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release, ``build/signoff/function``
     - ECO, ``build/signoff/eco_function``
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Lines
     - 582 of 582
     - 582 of 582
   * - Branches
     - 252 of 252
     - 252 of 252
   * - Mutants, all
     - 30 of 30 (2 proved equivalent)
     - 30 of 30 (2 proved equivalent)
   * - Mutants, control
     - 19 of 20
     - 19 of 20
   * - By the chip bench alone
     - 96.7% and 95.0%
     - 96.7% and 95.0%

The first ECO run gave 99.3% of lines, 99.6% of branches and a surviving
mutant (23, ``entries == 12'd0`` in the run-length coder), because no page
without hits was left with ``SEND_EMPTY`` off. The two pages meant to hold none
at threshold 50 had counts equal to it, and the page at 4095 now has hits. With
the counts below 50 the coder skips an empty page again and mutant 23 is
caught.

The survivor is mutant 101 of the scanner's threshold copy, the same as in the
release ("Threshold mutant"). The scanner variant bench, run once on copies made
from the patched scanner and page writer, shows no difference on seeds 1 to 4
(2,000,000 cycles each, the threshold registers apart in 1,287,095 to 1,324,242
cycles) and still catches the late threshold copy (``DIFF cycle 4385``).
``make eco-function``, which ``make check`` now runs, repeats the lock, design
and bench groups in about 40 seconds.

Released bench on the patched RTL
---------------------------------

The released bench and model fail every one of their twelve runs on the patched
RTL (``--only lock,design,bench`` on the ECO configuration with the released
``tb/`` files), each first at word 1, the entry count of its first frame:

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 36 s
     fail run/test=workload: BENCH FAIL frame 0 page 0 (link page 0, threshold 300, 78 hits)
       part 0 word 1 is 00d9, expected 004e at 23188.450 ns
     fail run/test=idle: BENCH FAIL frame 0 page 0 (link page 0, threshold 300, 103 hits)
       part 0 word 1 is 40d8, expected 4067 at 23188.450 ns

``make eco-released-bench`` runs the released bench's ``idle`` run on the patched
sources, or on a netlist named by ``ECO_BENCH_NETLIST``, with a watch bound into
the bench. At the first failure the watch takes the entries of the failing
frame from the pins and checks them against the page: the target passes only
when none lies below the threshold and there are exactly as many as counters at
or above it, more than the released rule's count. On the patched sources:

.. code-block:: text

   BENCH FAIL frame 0 page 0 (link page 0, threshold 300, 103 hits) part 0 word 1 is 40d8,
     expected 4067 at 23188.450 ns
   released bench watch: frame 0 page 0 (link page 0, threshold 300, 103 hits): 216 entries
     sent, 113 at a counter equal to the threshold, 0 below it
   released bench watch: the page has 103 counters above the threshold and 216 at or above it
   RELEASED BENCH EQUAL-THRESHOLD MISMATCH: the chip sent the counters at or above the threshold,
     the released bench expected those above it

A trial synthesis of the patched RTL, outside the ECO's layout flow, gives the
same lines as a netlist. On the released final netlist the released bench
passes and the target fails. ``make eco-bench-tests`` (in ``make check-tests``)
shows the target failing on the released sources and on a patched copy whose
compare ignores the low nibble, where the watch finds 18 entries below the
threshold.

Not checked
-----------

The patched bench has not run on a netlist of release 1.2 (the gate-level
check), since the ECO's netlist comes from the layout ECO. No mutant of the
ECO run falls on the low nibble's ``>=``, so that change rests on the edge pages
and on the three broken copies above. The interface specification's register
table still gives the rule and reset value of release 1.1, and the change is
stated only in "Threshold rule change in release 1.2".
