Scan groups and chains
======================

After global placement each unit gate is cloned into four scan-group gates,
the unit's flops are split into four groups by recursive bisection on their
placed location, and each group is stitched into four chains (commit 9dc394c).

.. code-block:: text

   unit link_receiver    group 0  101 group 1  100 group 2  101 group 3  100
   unit compactor        group 0  235 group 1  235 group 2  235 group 3  235
   ...
   3003 scan flops, a quarter is 750.8, allowed 714 to 788
   PASS group 0   754 flops   +0.4%
   PASS group 1   748 flops   -0.4%
   PASS group 2   751 flops   +0.0%
   PASS group 3   750 flops   -0.1%
   scan chains: 4 groups of 4, 3003 flops, 16 lockup latches
   scan shift passed: 16 chains, 948 test_clk edges
   reset check passed: link_hold 0, out_valid 0, out_clk 409 edges

Synthesis had removed the logic of group enables 1 to 3, since the RTL uses
only group 0, so the stage builds them from kit cells by the phase counter.

The equivalence checker could not prove the cloned gates (no answer on the
page writer's record registers with the clones in, a proof with them folded
back). The netlist that it reads therefore has each clone folded back into
its unit gate, after the clone is seen to be a copy. The clones are checked by
structure and by the shift simulation, not by proof.

The first stitching put link-root flops first only in the chains whose part
held any, so four chains started on core-root flops. In func mode that took
``link_data`` into the core clock domain through the scan inputs, and the
chain ends sat anywhere, up to 0.31 ns late for the tester's output budget.
Every chain now starts with a share of its group's link-root flops and its
core part is ordered back from the scan-out mux. After that change the
sign-off slack check passed in all modes on a trial build.
