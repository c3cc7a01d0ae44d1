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

# test clock port skew
# In capture and shift the port registers' arrivals on the test clock must stay within 0.5 ns of
# their mean. The core units' tree is deeper than the link's, so while the earliest register is a
# link register and leads the mean by more than the target on the routed layout, delay cells on the
# link root multiplexer's test input, which runs in the test modes alone, bring the link registers
# up. Each is placed, routed and extracted before the next is judged. The link registers capture
# later in the test modes by as much, which gives their scan and input paths hold and takes setup
# from the paths they launch; this round's setup repair and the sign-off check judge those.
proc clock_pins_below {net {seen {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      continue
    }
    foreach out [output_iterms $inst] {
      set below [$out getNet]
      if {$below eq "NULL" || [dict exists $seen [$below getName]]} continue
      dict set seen [$below getName] 1
      lappend pins {*}[clock_pins_below $below $seen]
    }
  }
  return $pins
}

if {$mode eq "capture"} {
  set test_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
  set link_mux [[ord::get_db_block] findInst [lindex $clock_roots 1]]
  lassign [centroid [list $link_mux]] link_x link_y
  set link_pins {}
  foreach pin [clock_pins_below [[lindex [output_iterms $link_mux] 0] getNet]] { dict set link_pins $pin 1 }
  set link_delays 0
  while 1 {
    set times {}
    set low_pin ""
    foreach pin [clock_sinks test_clk] {
      set time [rise_arrival $pin test_clk $test_scene]
      if {$time eq ""} continue
      if {![llength $times] || $time < [tcl::mathfunc::min {*}$times]} {
        set low_pin [string map {\\ ""} [get_full_name $pin]]
      }
      lappend times $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set behind_link [dict exists $link_pins $low_pin]
    puts [format "test clock at slow, routed: %d registers from %.3f ns (%s, %s) to %.3f ns, mean %.3f ns" \
      [llength $times] $low $low_pin [expr {$behind_link ? "link" : "not link"}] \
      [tcl::mathfunc::max {*}$times] $mean]
    if {$mean - $low <= $test_clock_skew_target || !$behind_link || $link_delays >= 4} break
    set before [instance_states]
    set nets_before [net_states]
    remove_fillers
    global_route -start_incremental
    set pin [$link_mux findITerm A1]
    set name test_clock_link_route_delay_$link_delays
    add_buffer [lindex $register_delay_cells 0] $name [$pin getNet] [list $pin] $link_x $link_y
    set_dont_touch [get_cells $name]
    reroute_changes $before $nets_before $layout_dir/$::env(ZSR_TO)_drc.rpt
    if {$signoff_view} {
      view_extract
    } else {
      extract_parasitics -for_timing
    }
    incr link_delays
  }
  puts "$link_delays delay cells on the link root's test input on the routed layout ([dict size $link_pins] link registers)"
}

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

# The tester's output budget takes in the launching flop's whole clock insertion. Where the worst path
# to an output is still short of the margin, as from a chain's last flop far from its scan-out pad,
# that flop takes its clock from its leaf buffer's input, one buffer earlier. The paths it launches
# lose that much hold, which the rounds at the fast corner that follow see.
set path [lindex [find_timing_paths -to [all_outputs] -path_delay max] 0]
if {[llength $path] && [get_property $path slack] < $place_setup_margin} {
  set block [ord::get_db_block]
  set start [get_full_name [get_property $path startpoint]]
  set flop [$block findInst [file dirname $start]]
  set clock_pin [expr {$flop eq "NULL" ? "NULL" : [$flop findITerm CLK]}]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set leaf_inst [[[$clock_pin getNet] getFirstOutput] getInst]
    set leaf_input [lindex [lmap iterm [$leaf_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
    }] 0]
    set parent_loads [llength [lmap iterm [$leaf_input getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {[string match sg13g2_buf_* [[$leaf_inst getMaster] getName]] && [$leaf_input getSigType] eq "CLOCK"
        && $parent_loads < 8} {
      $clock_pin disconnect
      $clock_pin connect $leaf_input
      puts "[$flop getName] clocked from [$leaf_input getName] ahead of [$leaf_inst getName], for the path to [get_full_name [get_property $path endpoint]]"
    }
  }
}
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
