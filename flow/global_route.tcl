# Global route, timing repair on its wires, antenna repair and filler cells
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/4_cts.odb
  load_view {slow fast}
} else {
  define_corners slow fast
  read_db $layout_dir/4_cts.odb
  read_corner_libraries
  read_flow_constraints
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -close_reachable 1

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route_checked $layout_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing "global route"

# repair on routed wires
# Setup and hold are repaired again only where the wires broke them, and the routes follow the moved
# and new cells incrementally.
global_route -start_incremental
repair_design
repair_timing -setup {*}$setup_repair_margin
set before_hold [core_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing "repaired on global routes"
file delete $layout_dir/5_groute_cells.rpt
report_added_cells $layout_dir/5_groute_cells.rpt "hold repair on global routes" $before_hold

# antennas
global_route -start_incremental
repair_antennas $antenna_diode
detailed_placement
global_route -end_incremental
check_antennas -report_file $layout_dir/5_groute_antenna.rpt

# Fillers go in before detailed routing, which then routes around them cleanly.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_clock_tree $layout_dir/5_groute_clock.rpt "global route" {core_clk link_clk}
report_stage_timing "global route, final"
write_guides $layout_dir/5_groute.guide
write_db $layout_dir/5_groute.odb
