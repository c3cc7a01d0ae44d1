# Global and detailed placement
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $threads
read_db $layout_dir/2_power.odb
if {$signoff_view} {
  load_view {slow}
} else {
  foreach lib $slow_libs { read_liberty $lib }
  read_constraints $flow_sdc
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global placement
global_placement -density $place_density -timing_driven -routability_driven

# scan groups and chains on the placed flops
source flow/scan_stitch.tcl

# spare cells of a base for metal changes
if {$spare_cells} {
  source flow/spare.tcl
}
estimate_parasitics -placement

# drive strength, slew and fanout
repair_design

# Weak cells on long placed wires, not logic depth, set the worst paths, so setup is sized here
# already. Hold waits for the clock tree.
repair_timing -setup -setup_margin $place_setup_margin

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
# The netlist leaves out the cells that have no logic: bond pads, pad ring fillers and corners.
write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers] $layout_dir/3_place.v
