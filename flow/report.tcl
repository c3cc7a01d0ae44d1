# Timing of a clocked stage in one mode at one corner, with the mode's own constraints
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/pad_nets.tcl
set_thread_count $backend_threads

set stage $::env(ZSR_STAGE)
set mode $::env(ZSR_MODE)
set corner $::env(ZSR_CORNER)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]

# One corner a session, as sign-off times it, since a forwarded clock mixes corners otherwise.
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/$stage.odb
  load_view $corner $mode
} else {
  define_corners $corner
  read_db $layout_dir/$stage.odb
  foreach lib $libs { read_liberty $lib }
  read_constraints sdc/$mode.sdc
  set_propagated_clock [all_clocks]
  source $rc_settings
}

# parasitics of the stage
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} elseif {$signoff_view} {
  view_extract
} else {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
  pad_net_parasitics
}

set report $layout_dir/${stage}_timing_${mode}_$corner.rpt
set out [open $report w]
puts $out "$stage, mode $mode, corner $corner[expr {$signoff_view ? {, sign-off view} : {}}]"
foreach command {
  {report_wns -digits 3}
  {report_tns -digits 3}
  {report_wns -min -digits 3}
  {report_tns -min -digits 3}
} {
  with_output_to_variable text { {*}$command }
  regexp -line {^[wt]ns .*$} $text line
  puts $out $line
  puts "$stage $mode $corner $line"
}
if {$signoff_view} {
  foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    puts $out "worst slack $side [lindex [string trim $text] end]"
  }
}
close $out
report_check_types -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -format full_clock_expanded >> $report

# clock figures of the mode's clocks
set clocks {}
foreach clock {core_clk link_clk test_clk} {
  if {[llength [get_clocks -quiet $clock]]} { lappend clocks $clock }
}
report_clock_tree $layout_dir/${stage}_clock_${mode}_$corner.rpt "$stage $mode" $clocks
if {$mode eq "func"} {
  report_port_registers $layout_dir/${stage}_clock_${mode}_$corner.rpt [expr {$signoff_view ? "${mode}_$corner" : $corner}]
}
