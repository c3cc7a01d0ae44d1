# One step from the releases' repair view towards the sign-off view, on one routed database: worst
# setup and hold of each scene, and the ends that miss
#   0 the releases' joined flow constraints, both corners, database cuts, nominal RC, pad nets extracted
#   1 each mode with its own constraints, a scene for each mode and corner
#   2 and the technology LEF's cut resistances
#   3 and the corner's RC scaling
#   4 and the pad nets out of the extraction, the bond pads' load from sdc/pad_load.sdc
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

set step $::env(STEP_VIEW)
set ::clock_tree_built 1
set layout_dir [file dirname $::env(STEP_OUT)]
read_db $::env(STEP_DB)

# views
if {$step == 0} {
  define_corners slow fast
  read_corner_libraries
  read_flow_constraints
} else {
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
  }
  foreach mode $view_modes {
    set_mode $mode
    read_constraints sdc/$mode.sdc
    if {$step >= 4} { read_constraints sdc/pad_load.sdc }
    set_propagated_clock [all_clocks]
  }
  foreach mode $view_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  set_mode func
  set view_corners {slow fast}
}
source $rc_settings

# parasitics
if {$step >= 4} {
  view_extract
} else {
  if {$step >= 2} { r13_cut_resistances }
  set_extraction_rules_file $rcx_rules
  extract_parasitics
  set spef $layout_dir/steps_[pid].spef
  write_spef $spef
  if {$step >= 3} {
    set stream [open $spef r]
    set text [read $stream]
    close $stream
    foreach corner {slow fast} {
      set scaled $text
      regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT [dict get $r13_rc_scale $corner] PF" scaled
      set stream [open $spef.$corner w]
      puts -nonewline $stream $scaled
      close $stream
      foreach mode $view_modes { read_spef -corner ${mode}_$corner $spef.$corner }
      file delete $spef.$corner
    }
  } else {
    read_spef $spef
  }
  file delete $spef
}

# figures
set out [open $::env(STEP_OUT) w]
set scenes [expr {$step == 0 ? {slow fast} : [view_scenes]}]
foreach scene $scenes {
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -scene $scene -path_delay $side -format end -group_path_count 1 -digits 3 -sort_by_slack
    }
    set worst ""
    foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    with_output_to_variable text {
      report_checks -scene $scene -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
    }
    set ends [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
    puts $out "$step\t$scene\t$side\t$worst\t$ends"
  }
}
close $out
