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
