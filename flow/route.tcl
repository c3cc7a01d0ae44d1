# Detailed route
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $route_threads
define_corners slow fast
read_db $layout_dir/5_groute.odb
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $layout_dir/6_route_drc.rpt
set_thread_count $backend_threads
check_route_clean $layout_dir/6_route_drc.rpt
check_antennas -report_file $layout_dir/6_route_antenna.rpt

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
report_stage_timing "detailed route, extracted"
write_db $layout_dir/6_route.odb
