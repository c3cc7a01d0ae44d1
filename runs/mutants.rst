Threshold mutant
================

The sign-off mutant check catches 30 of 30 mutants drawn over all modules and
19 of 20 in control logic. The survivor inverts the condition of the scanner's
threshold copy:

.. code-block:: text

   101,control,survived,,"rtl/scanner.sv:209: u_core.u_scanner.start inverted as the
     condition of 'threshold <= {THRESHOLD_COPIES{page_record[scan_page].threshold}};',
     in the logic of u_core.u_scanner.threshold"

The mutant is equivalent, so no bench run can catch it and the RTL stays as it
is. The design copies the page's threshold at the edge that ends the cycle
with ``start`` high, and the mutant at every other scanner edge. ``start``
lasts one cycle, since it sets ``active``, and the edge after it is a scanner
edge because ``active`` holds the unit's gate open. At that edge the mutant
copies the same record. The first read of a part is issued in the cycle after
``start``, its word leaves the SRAM in the next one and is compared in the
third cycle after ``start``, two edges after the mutant's copy. From ``start``
to the page's release the page stays full and ``scan_page`` holds, and the page
writer writes a record only into a page that is not busy, so every compare of
the part sees the same threshold in both. The register feeds the compare
alone, and the hits count only in a cycle with ``data_valid`` (the split, the
upper half and ``group_hits``). Before the edge after ``start`` the mutant
holds a stale copy, often of the other page, which no compare reads. The same
holds for a part that resumes after ``CONT`` and for a start in the cycle of
the previous page's release.

Checks
------

The scanner variant bench (``make mutant-check``, part of ``make check``) runs
a copy of the scanner with the mutant beside the design's scanner, on the RTL
page writer and unit clock gates, and compares every output of the two in
every cycle. The link words, settings, SRAM data, output pages, resets, link
restarts and test-mode stretches are random, with overrunning stretches that
drop pages, and the bench fails if any case that the argument rests on is never
reached. The page writer proof (``make mutant-proof``) shows for any input
that a page that stays full keeps its record and that a full page empties only
on a release, given that the scanner releases only a full page (its assertion
``release_full_page``). Both fail on planted changes: a threshold copy one edge
too late, at each compare, and a page writer that writes both records at every
opening. A copy at each read that leaves the SRAM, the last edge that serves,
still passes, which confirms the count of cycles above.

.. list-table::
   :header-rows: 1

   * - Check
     - Scanner or page writer
     - Result
   * - Variant bench, seeds 1 to 4, 2,000,000 cycles each
     - mutant 101
     - no difference, with the two threshold registers apart in 1,242,344 to
       1,328,174 cycles of each run
   * - Variant bench, seed 1
     - copy at each read that leaves the SRAM
     - no difference
   * - Variant bench, seed 1
     - copy at each compare
     - first difference in cycle 4,385
   * - Variant bench, seed 1
     - mutant, beside a page writer that writes both records
     - first difference in cycle 2,200
   * - Page writer proof
     - design
     - proved
   * - Page writer proof
     - writes both records
     - fails in step 2,052, a full page's record changed

The counts of seed 1 and the first difference of each planted change:

.. code-block:: text

   starts 1136: 729 after a closed gate, 22 right after a release, 530 resumed after CONT,
     267 in test mode, 557 with a new threshold
   splits 72305, 292 of them on a last word
   while scanning: 1063 threshold changes, 227 records written, 7 pages dropped, 6 resets
   link restarts 73
   cycles with the threshold registers apart: 1328174
   scanner variant check passed: 2000000 cycles, no difference

   DIFF cycle 4385 read_address: design 3, variant 1
   DIFF cycle 2200 read_address: design 6, variant 8

The sign-off lock, design, bench, mutant and coverage checks, run again at
commit 77aef6b, pass with the same counts and mutant 101 still a survivor. The
variant bench is a bench of two units and not of the chip, so the sign-off
mutant check cannot run it, and the mutant stays a survivor that the bars allow
for.

The scanner's part of the argument is not proved. The equivalence
checker pairs registers and finds none for the two threshold registers, which
differ whenever the scanner is idle, and a model checker had not finished on
the two scanners after an hour. That part rests on the reading above and on
the bench, whose neighbours of the two units are random or modelled inputs
rather than the SRAMs, the compactor and the link.
