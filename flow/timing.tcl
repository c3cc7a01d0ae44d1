# Slow-corner timing of the placed layout in one mode, func, capture or shift
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $threads
read_db $layout_dir/3_place.odb

set mode func
if {[info exists ::env(ZSR_MODE)]} {
  set mode $::env(ZSR_MODE)
}
if {$signoff_view} {
  load_view {slow} $mode
} else {
  foreach lib $slow_libs { read_liberty $lib }
  read_constraints sdc/$mode.sdc
}
check_constraints $mode
if {!$signoff_view} {
  source $rc_settings
}
estimate_parasitics -placement

set report $layout_dir/3_place_timing_$mode.rpt
report_wns > $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
report_check_types -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_wns
report_tns
report_wns -min
report_tns -min
