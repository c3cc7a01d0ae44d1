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
