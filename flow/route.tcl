# Detailed route
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $route_threads
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/5_groute.odb
  load_view {slow fast}
} else {
  define_corners slow fast
  read_db $layout_dir/5_groute.odb
  read_corner_libraries
  read_flow_constraints
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $layout_dir/6_route_drc.rpt
set_thread_count $backend_threads
check_route_clean $layout_dir/6_route_drc.rpt
check_antennas -report_file $layout_dir/6_route_antenna.rpt

if {$signoff_view} {
  view_extract
  report_view_timing "detailed route, extracted"
} else {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
}
report_stage_timing "detailed route, extracted"
write_db $layout_dir/6_route.odb
