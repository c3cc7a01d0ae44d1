# Timing ECO on the routed layout: a round of repair with incremental routing where violations are
# left, or the routed layout unchanged where none are
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
set ::clock_tree_built 1
if {$signoff_view} {
  read_db $layout_dir/7_0_trim.odb
  load_view {slow fast}
} else {
  define_corners slow fast
  read_db $layout_dir/6_route.odb
  read_corner_libraries
  read_flow_constraints
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -close_reachable 1
if {$signoff_view} {
  view_extract
  report_view_timing "routed"
} else {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
}
report_stage_timing "routed"

# The sign-off modes decide on a round, from the routed layout's reports of each mode and corner.
# The flow constraints, which join the modes, show ends that no mode has.
set missing {}
foreach report [lsort [glob $layout_dir/6_route_timing_*.rpt]] {
  set text [read [set channel [open $report]]]
  close $channel
  foreach {line kind side value} [regexp -all -inline -line {^([wt]ns) (max|min) (\S+)$} $text] {
    if {$value < 0} { lappend missing "[file rootname [file tail $report]]: $line" }
  }
}
# In the sign-off view a round also runs where the layout meets timing by less than the repair margins,
# which stand for what the view leaves out.
if {$signoff_view} {
  foreach {side margin} [list max $place_setup_margin min $hold_margin] {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    set worst [lindex [string trim $text] end]
    if {$worst < $margin} { lappend missing "worst $side slack $worst under the margin of $margin" }
  }
}
foreach miss $missing { puts "left: $miss" }
set setup_ends [violating_ends max]
set hold_ends [violating_ends min]
puts "ends that violate under the flow constraints: [llength $setup_ends] setup, [llength $hold_ends] hold"
if {![llength $missing]} {
  puts "no ECO round: every mode meets timing at both corners, and the routed layout passes on"
  write_db $layout_dir/7_1_eco.odb
  exit
}

# a round of repair
set before [instance_states]
set nets_before [net_states]
remove_fillers
global_route -start_incremental
repair_timing -setup {*}$setup_repair_margin
repair_timing -hold -hold_margin $hold_margin

reroute_changes $before $nets_before $layout_dir/7_eco_drc.rpt
check_antennas -report_file $layout_dir/7_eco_antenna.rpt
check_placement -verbose
check_supplies

if {$signoff_view} {
  view_extract
  report_view_timing "after the ECO round"
} else {
  extract_parasitics -for_timing
}
report_stage_timing "after the ECO round"
puts "ends that violate under the flow constraints after the round: [llength [violating_ends max]] setup, [llength [violating_ends min]] hold"
write_db $layout_dir/7_1_eco.odb
