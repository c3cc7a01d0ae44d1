# Timing ECO of a test mode on the routed layout, at the slow corner with that mode's constraints
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

# The flow constraints join the modes and leave scan_en and test_mode free, so the tester's output
# budget on out_clk and the scan-out pads is seen only with a test mode's own constraints.
set mode $::env(ZSR_MODE)
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/$::env(ZSR_FROM).odb
  load_view {slow} $mode
} else {
  define_corners slow
  read_db $layout_dir/$::env(ZSR_FROM).odb
  foreach lib $slow_libs { read_liberty $lib }
  read_constraints sdc/$mode.sdc
  set_propagated_clock [all_clocks]
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
if {$signoff_view} {
  view_extract
} else {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
}
report_stage_timing "$mode, routed"

with_output_to_variable text { report_worst_slack -max -digits 3 }
puts -nonewline $text
if {[lindex [string trim $text] end] >= $place_setup_margin} {
  puts "no ECO round: $mode meets setup at the slow corner, and the routed layout passes on"
  write_db $layout_dir/$::env(ZSR_TO).odb
  exit
}

# A setup round only. Hold is the other corner's, and the data pads are balanced to out_clk again
# after this stage.
set before [instance_states]
set nets_before [net_states]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $place_setup_margin
reroute_changes $before $nets_before $layout_dir/$::env(ZSR_TO)_drc.rpt
check_antennas -report_file $layout_dir/$::env(ZSR_TO)_antenna.rpt
check_placement -verbose
check_supplies

if {$signoff_view} {
  view_extract
} else {
  extract_parasitics -for_timing
}
report_stage_timing "$mode, after the ECO round"
write_db $layout_dir/$::env(ZSR_TO).odb
