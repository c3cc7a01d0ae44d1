# Delay ahead of the data pads, so that the data trails out_clk at the pins for hold at the host,
# at one corner: on the placed tree with estimated wires, or on the routed layout with extracted
# wires and an incremental route
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

# Forwarded clocks are judged with one corner loaded, as sign-off does, so each corner has a session.
set corner $::env(ZSR_CORNER)
set routed [expr {$::env(ZSR_ROUTED) eq "1"}]
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/$::env(ZSR_FROM).odb
  load_view $corner func
} else {
  define_corners $corner
  read_db $layout_dir/$::env(ZSR_FROM).odb
  foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
  read_constraints sdc/func.sdc
  set_propagated_clock [all_clocks]
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
if {$routed && $signoff_view} {
  view_extract
} elseif {$routed} {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# ports that miss the margin
set short {}
foreach port [get_ports $host_outputs] {
  set slack [output_hold_slack $port]
  if {$slack < $hold_margin} { lappend short $port }
}
set report $layout_dir/$::env(ZSR_TO)_outputs.rpt
set out [open $report w]
puts $out "hold at the data outputs against out_clk, $corner corner"
puts $out [format "%-14s %8s %8s %6s" port before after cells]
if {![llength $short]} {
  puts $out "every data output meets the margin of $hold_margin ns"
  close $out
  puts "$corner: every data output meets the hold margin, nothing added"
  write_db $layout_dir/$::env(ZSR_TO).odb
  exit
}

if {$routed} {
  set before [instance_states]
  set nets_before [net_states]
  remove_fillers
  global_route -start_incremental
}

# Delay cells go ahead of the pad, the largest while much is missing and the smallest after.
set added {}
foreach port $short {
  set name [get_full_name $port]
  set pad pad_[string map {[ _ ] {}} $name]
  if {![llength [get_cells -quiet $pad]]} {
    error "no pad $pad for port $name"
  }
  set load [output_delay_pin $pad]
  set first [output_hold_slack $port]
  set count 0
  while {[set slack [output_hold_slack $port]] < $hold_margin && $count < 8} {
    set cell [expr {$hold_margin - $slack > 0.25 ? $output_delay_cell : $output_trim_cell}]
    lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
      -buffer_name output_delay -net_name output_delay]
    # On a routed layout the extracted wires stay, and the short new stubs count as bare pins until
    # the route and extraction below.
    if {!$routed} { estimate_parasitics -placement }
    incr count
  }
  puts $out [format "%-14s %8.3f %8.3f %6d" $name $first $slack $count]
}
close $out
foreach cell $added { set_dont_touch $cell }
puts "$corner: [llength $added] delay cells ahead of the data pads, see $report"

if {$routed} {
  reroute_changes $before $nets_before $layout_dir/$::env(ZSR_TO)_drc.rpt
  check_antennas -report_file $layout_dir/$::env(ZSR_TO)_antenna.rpt
  if {$signoff_view} {
    view_extract
  } else {
    extract_parasitics -for_timing
  }
  set out [open $report a]
  puts $out "after the route"
  foreach port [get_ports $host_outputs] {
    puts $out [format "%-14s %8.3f" [get_full_name $port] [output_hold_slack $port]]
  }
  close $out
} else {
  detailed_placement
}
check_placement -verbose
global_connect
check_supplies
write_db $layout_dir/$::env(ZSR_TO).odb
