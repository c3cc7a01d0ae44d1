Power grid
==========

The IR analysis of the first routed layout showed two grid defects (commit
29d7f86 fixes both).

pdngen had tied the core ring to the pad ring only on the west and east
sides. The north and south supply pads reached the core only through the
pads' own supply bus, which no analysis of the layout sees. Each of the twelve
core supply pads now has its own TopMetal strap to the side of the ring that
faces it, 13 to 65 um wide against about 13 mA of core current.

The Metal5 straps over the SRAMs started 219 um up each macro with a 22.48 um
pitch, so only 252 of the 2,400 supply bars got vias:

.. code-block:: text

   [WARNING PDN-0110] No via inserted between Metal4 and Metal5 at (402.7200, 1721.2300) ... on VSS

Four strap groups that follow the bar pitch of the macro's two halves now put
a via on every VDD!, VDDARRAY! and VSS! bar, and the stage stops if one is
missed.

.. list-table:: Static drop, slow corner, own analysis at 1.25 times each mode's power
   :header-rows: 1

   * - Grid
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - before
     - 0.40%
     - 0.25%
     - 0.38%
     - 0.28%
   * - after
     - 1.15%
     - 0.14%
     - 0.86%
     - 0.46%

VDD read worse after the change although the standard-cell grid is the same:
the worst point is the end of a Metal1 rail in a macro channel, fed by one
TopMetal1 strap up to 57 um away, and a ``buf_16`` clock buffer landed there
in the new placement. All figures are within the 2% limit. A strap pair in
each channel would remove the spot and is not done.

Own analysis against the sign-off
---------------------------------

On the final layout of commit febe48c the own analysis gave VDD 0.631% at 1.25
times the workload's power, while the sign-off command's ``ir`` check gave
0.096% at 1.0 times. We read the sign-off's script and log for its inputs and
fed them one at a time into our own grid step. Its six feed points per net are
the same 12 um squares as ours, and it keeps the sheet and via resistance of
the technology LEF. Its load is 12.32 mW on 18,529 instances, with the pads
left out (the 22.9 mW of its power check includes them). The differences lay
in our script, which solved the grid in the same OpenROAD run that had
computed the power.

That run sourced the platform's ``setRC.tcl`` for the parasitics. Its
``set_layer_rc`` values are per-micron fits for signal wires, and the grid
solver took them as the layers' resistance: Metal1 1.367 instead of
0.135 ohm/sq, Metal2 0.507 and Metal3 0.309 instead of 0.103, Via1 to Via4
2 instead of 20 ohm. At the worst VDD node, a Metal1 rail end in the output
channel, this alone raised the drop from 1.703 to 6.819 mV. Writing the LEF
values back into the technology before the solve changed nothing (6.819 mV
either way), so the solver reads the fit itself.

The run also had the three libraries loaded, and then the solver adds the
power that the timing engine gives each instance to the power set with
``set_pdnsim_inst_power``. A scratch run with every given power set to zero
still drew current, while its report showed no power:

.. code-block:: text

   Total power      : 0.00e+00 W
   Average IR drop  : 1.74e-03 V
   Worstcase IR drop: 2.42e-03 V

In our power run that engine power was the workload's own, so the grid
carried it a second time (11.35 mW in cells and macros, and the pads'
10.55 mW, whose share we did not separate) on top of the 14.18 mW it was
given.

The power run now writes the power by instance, and ``ir_analysis.tcl`` solves
VDD and VSS in a run of its own that reads only the LEFs and the DEF (commit
7e2a8b6, with the make rules in 120b351). Given the sign-off's load by
instance, it gives the sign-off's figures, with the same voltage in every row
of both voltage files (128,568 nodes on VDD, 128,556 on VSS). With no load it
gives 0.000 mV on both nets.

.. code-block:: text

   load 18529 instances 12.3211 mW at 1.00 times the power
   ir VDD 1.033 mV 0.096 % at 1.00 times the power
   ir VSS 0.807 mV 0.075 % at 1.00 times the power

.. list-table:: Worst static drop on the final layout of febe48c
   :header-rows: 1

   * - Analysis
     - Load
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - before, in the power run
     - own, 1.25 x
     - 6.819 mV, 0.631%
     - 1.635 mV, 0.151%
     - 5.857 mV, 0.542%
     - 6.394 mV, 0.592%
   * - power run without ``setRC.tcl``
     - own, 1.25 x
     - 1.703 mV, 0.158%
     - 1.386 mV, 0.128%
     - not run
     - not run
   * - after, run of its own
     - own, 1.25 x
     - 0.821 mV, 0.076%
     - 0.710 mV, 0.066%
     - 0.779 mV, 0.072%
     - 0.839 mV, 0.078%
   * - after, run of its own
     - sign-off's, 1.0 x
     - 1.033 mV, 0.096%
     - 0.807 mV, 0.075%
     -
     -
   * - sign-off ``ir``
     - sign-off's, 1.0 x
     - 1.03 mV, 0.096%
     - 0.81 mV, 0.075%
     -
     -

The grid model of both analyses now agrees, and what remains is the load.
Ours is 11.35 mW at 1.0 times against the sign-off's 12.32 mW, and most of
the gap is in the clock cells (1.99 against 2.59 mW, counted by name). The sign-off's worst
node (912.7, 1629.2) sits at ``clkbuf_leaf_0_u_core__1708_``, which draws
51.6 uW in its load and 22.8 uW in ours. So our figure at 1.25 times (0.076%)
is lower than the sign-off's at 1.0 times (0.096%), and the 1.25 factor does
not cover the difference at that spot. Both are about twenty times under the
limit. Our worst VDD node is still the Metal1 rail end in the output channel
(1607.8, 790.0) in both modes.

The following were not checked:

- why the two loads differ on the clock cells,
- the shift load against a second analysis, since the sign-off has none,
- the figures of the strap fix at the top of this record, which were taken
  with the old analysis and read high in the same way,
- the pads' own supplies and dynamic drop.

Clock load of the own analysis
------------------------------

The clock cells drew less in our load than in the sign-off's on the release
layout too (2.09 against 2.76 mW in func), and the gap was largest on the long
clock nets. At ``clkbuf_leaf_0_u_core__1708_``, a ``buf_16`` that drives three
clock gates over 0.114 pF of wire, the internal power agreed (15.80 against
15.78 uW) while the switching power was 2.47 against 22.57 uW. That is the
power of the three gate pins alone, so the net had no wire in our run.

We took that cell and the SRAM clock buffers as the case and compared one
input at a time. The activity was not the cause. The workload gives the
ungated core clock 0.2740 transitions per ns and the page writer's gated
leaves 0.2532, as does the sign-off's activity at the same pins, and the clock
gates' outputs carry it to the leaf buffers in both runs. The clock slew was
low in our run (0.042 ns at that buffer's input, 0.122 ns with the wire),
but only because the nets had no wire, and it moved the internal power by
under 4%.

The parasitics were the cause. OpenROAD's ``extract_parasitics`` fills the
extractor's own database and hands nothing to the timing engine, so every net
of the power run had its pin capacitance only. After the extraction the
timing engine reported every driver unannotated, and each of the 19,343 nets
read 0 pF of wire:

.. code-block:: text

   Found 19339 unannotated drivers.
   Found 0 partially unannotated drivers.

The clock cells show it most at the worst node because their nets are long
and switch on every edge. The logic lost even more in proportion (0.48
against 0.90 mW), spread thinly over the core.

Writing the extraction to a SPEF and reading it back needs care with the
names. The layout is flat and keeps the hierarchy in its names
(``u_core/_1904_``), and eight flops and eight nets have the slash escaped. Read
back with ``/`` as the divider, every such name was taken for a path, and
17,955 of the 19,287 routed nets were left without wire (``net u_core/...
not found``).

Two more differences came up on the way. The sign-off takes the slow corner
at the kit's max RC, the nominal capacitance times 1.12, where we had the
nominal one. And our power run read ``func.sdc``, whose ``test_clk`` made the
power engine run that clock's whole tree at 100 MHz over the simulated
activity, in which the tree stands still. With the SPEF read back, the SDC
added 0.30 mW: 0.14 mW in the 18 buffers of ``test_clk``'s tree and the two
shift phase flops, and 0.16 mW elsewhere, mostly in the registers' internal
power, which we did not trace further since their clock pins took the same
activity either way.

The power run now writes the extraction, scales its capacitance to max RC,
renames the escaped names to the plain form for the session and reads the
SPEF back with a divider that no name holds. It stops if a routed net has no
wire capacitance, and a simulated run reads only the board constraints
(commit a726843, with the make rules in 2a03251). Given the sign-off's own
SPEF instead of ours, it gives the same 8.2245 mW of standard-cell power.

.. code-block:: text

   parasitics: 19287 of 19287 routed nets with wire capacitance from build/power/func/parasitics.spef
   power cells 8.2245 mW
   power macros 4.3733 mW

.. list-table:: Func load at 1.0 times, layout of e6eba70 (clock cells are the tree and SRAM clock buffers, the clock gates and the root multiplexers)
   :header-rows: 1

   * - Load
     - Core rails
     - Clock cells
     - ``clkbuf_leaf_0_u_core__1708_``
     - ``sram_clock_root``
     - VDD at the sign-off's worst node
     - VSS at the sign-off's worst node
   * - own, before
     - 11.47 mW
     - 2.09 mW
     - 18.3 uW
     - 24.3 uW
     - 1.061 mV (-15.7%)
     - 1.006 mV (-15.0%)
   * - own, after
     - 12.60 mW
     - 2.80 mW
     - 38.6 uW
     - 61.8 uW
     - 1.266 mV (+0.6%)
     - 1.189 mV (+0.5%)
   * - sign-off ``power`` and ``ir``
     - 12.58 mW
     - 2.76 mW
     - 38.4 uW
     - 61.3 uW
     - 1.258 mV
     - 1.183 mV

The sign-off's worst nodes are (1866.0, 1651.9) on VDD, beside the SRAM
clock buffer ``sram_clock_9`` in the channel between the SRAMs, and (1885.7,
1655.6) on VSS, and they are now ours as well. At every node within half of
the worst drop our figure is 0.996 to 1.012 times the sign-off's (0.58 to
1.07 before).

.. list-table:: Worst static drop at 1.25 times each mode's power, own analysis, layout of e6eba70
   :header-rows: 1

   * - Load
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - before
     - 1.326 mV, 0.123%
     - 1.257 mV, 0.116%
     - 1.064 mV, 0.099%
     - 1.016 mV, 0.094%
   * - after, ``make power-check`` at 2a03251
     - 1.582 mV, 0.146%
     - 1.486 mV, 0.138%
     - 1.327 mV, 0.123%
     - 1.266 mV, 0.117%

All four are within the 2% limit. Shift rose most (9.11 to 11.54 mW in the
standard cells), since its clock trees, scan flops and enables all switch
their wire now. The standard cells between frames rose from 13.11% to 13.80%
of full load (1.13 against 8.22 mW), within 15%.

What stays is small. We read the kit's Liberty (0.1.4) and the sign-off the
platform's copy (0.1.3), whose pin capacitances differ a little. With the
platform's copy our clock tree buffers give the sign-off's 2.366 mW, against
2.402 mW with the kit's, and our core load 12.535 mW. The registers draw 0.7%
less than in the sign-off's run, whose activity comes from its own simulation
of the same workload (135,371 against our 135,359 ns).

The following were not run or checked:

- a whole sign-off run, since the layout did not change,
- the shift load against a second analysis, since the sign-off has none,
- a bad input for the SPEF header check (C_UNIT of 1 PF and a ``/``
  divider), which guards the extractor's output format only,
- the pads' own supplies and dynamic drop.
