# Global and detailed placement
source flow/settings.tcl
set_thread_count $threads
read_db $layout_dir/2_power.odb
foreach lib $slow_libs { read_liberty $lib }
read_sdc $flow_sdc
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# global placement
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement

# drive strength, slew and fanout
repair_design

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
