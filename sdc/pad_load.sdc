# Bond pads
# Each signal pad net carries its bond pad, whose plates lie outside every cell's Liberty. The
# figures are derived in the run record "Pad nets' load": the upper one at maximum RC loads setup,
# the lower one at minimum RC loads hold.
set bond_pad_max 0.155
set bond_pad_min 0.085
set_load -max [expr {10.0 + $bond_pad_max}] [all_outputs]
set_load -min [expr {10.0 + $bond_pad_min}] [all_outputs]
set_load -max $bond_pad_max [all_inputs]
set_load -min $bond_pad_min [all_inputs]
