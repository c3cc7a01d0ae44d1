# Global-route trial on the placed layout
source flow/settings.tcl
set_thread_count $threads
read_db $layout_dir/3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
# Crowded Metal2 slows the router most, so it keeps the most room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $layout_dir/4_groute_congestion.rpt

write_guides $layout_dir/4_groute.guide
write_db $layout_dir/4_groute.odb
