# Timing of the ECO layout in one mode at one corner, with that mode's constraints, and a repair round
# where an end inside the core misses setup or hold. With no target database, the release's misses in
# the same view are listed instead.
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
set route_threads $backend_threads

# One corner a session, as sign-off times it.
set mode $::env(ZSR_MODE)
set corner $::env(ZSR_CORNER)
define_corners $corner
read_db $::env(ZSR_FROM)
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] { read_liberty $lib }
set ::clock_tree_built 1
read_constraints sdc/$mode.sdc
set_propagated_clock [all_clocks]
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
report_stage_timing "$mode $corner, before"

# Output ports are left to the sign-off modes' own budgets, which the release met and this ECO does
# not touch, so only ends inside the core count. The release's own misses in this session's view are
# listed from its layout first, and only new ones decide on a round.
set setup_ends [violating_ends max]
set hold_ends [violating_ends min]
set listed $layout_dir/start_ends_${mode}_$corner.txt
if {$::env(ZSR_TO) eq ""} {
  set out [open $listed w]
  foreach end $setup_ends { puts $out "setup $end" }
  foreach end $hold_ends { puts $out "hold $end" }
  close $out
  puts "$mode $corner: the release misses at [llength $setup_ends] setup and [llength $hold_ends] hold ends inside the core"
  exit
}
set known [lsearch -all -inline -not -exact [split [read [set channel [open $listed]]] \n] ""]
close $channel
set setup_ends [lmap end $setup_ends { if {"setup $end" in $known} continue; set end }]
set hold_ends [lmap end $hold_ends { if {"hold $end" in $known} continue; set end }]
puts "$mode $corner: [llength $setup_ends] setup and [llength $hold_ends] hold ends inside the core miss, besides the release's [llength $known]"
foreach end [concat $setup_ends $hold_ends] { puts "  $end" }
if {![llength $setup_ends] && ![llength $hold_ends]} {
  puts "no repair round: no new miss in $mode at $corner, and the layout passes on"
  write_db $layout_dir/$::env(ZSR_TO).odb
  exit
}

# The release's misses are set aside, so that the round mends only what the ECO broke.
foreach line $known {
  lassign $line side pin
  set_false_path -$side -to [get_pins $pin]
}
set before [instance_states]
set nets_before [net_states]
remove_fillers
global_route -start_incremental
if {[llength $setup_ends]} { repair_timing -setup -setup_margin $place_setup_margin }
if {[llength $hold_ends]} { repair_timing -hold -hold_margin $hold_margin }
reroute_changes $before $nets_before $layout_dir/$::env(ZSR_TO)_drc.rpt
if {[check_antennas -report_file $layout_dir/$::env(ZSR_TO)_antenna.rpt]} {
  error "antenna violations after the repair round, see $layout_dir/$::env(ZSR_TO)_antenna.rpt"
}
check_placement -verbose
check_supplies

extract_parasitics -for_timing
report_stage_timing "$mode $corner, after the repair round"
puts "ends inside the core that still miss: [llength [violating_ends max]] setup, [llength [violating_ends min]] hold"
write_db $layout_dir/$::env(ZSR_TO).odb
