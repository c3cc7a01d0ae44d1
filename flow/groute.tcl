# Global-route trial on the placed layout
source flow/settings.tcl
set_thread_count $threads
read_db $layout_dir/3_place.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
# Crowded Metal2 slows the router most, so it keeps the most room.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router accepts a route whose overflow still fits the unadjusted tracks, so the total overflow of its
# final report is read here and any stops the stage.
with_output_to_variable messages {
  global_route -verbose -congestion_report_file $layout_dir/4_groute_congestion.rpt
}
puts -nonewline $messages
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
  error "the router gave no congestion report"
}
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, see $layout_dir/4_groute_congestion.rpt"
}

write_guides $layout_dir/4_groute.guide
write_db $layout_dir/4_groute.odb
