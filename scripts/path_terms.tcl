# Named paths of one mode at one corner, timed with the cell Liberty, layout, parasitics and
# derates given, so that the timings of the layout can be compared one input at a time
source flow/settings.tcl
source flow/signoff_libs.tcl
set_thread_count $backend_threads

set mode $::env(TERM_MODE)
set corner $::env(TERM_CORNER)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
if {$::env(TERM_CELLS) eq "platform"} {
  set libs [signoff_libs $libs]
}
set label $::env(TERM_LABEL)
set out_dir $::env(TERM_OUT)
file mkdir $out_dir

# design
define_corners $corner
foreach lib $libs { read_liberty $lib }
if {[string match *.def $::env(TERM_DB)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $::env(TERM_DB)
} else {
  read_db $::env(TERM_DB)
}

# constraints, as the layout's reports read them
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TERM_DERATE)] && $::env(TERM_DERATE) eq "off"} {
  unset_timing_derate
}
if {[info exists ::env(TERM_ANALYSIS)]} {
  set_operating_conditions -analysis_type $::env(TERM_ANALYSIS)
}

# parasitics, extracted as the layout's report does or read
# The SPEF's own divider is taken, since sign-off writes '|' and the layout tool '/'.
if {$::env(TERM_SPEF) eq "extract"} {
  source $rc_settings
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing
} else {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(TERM_SPEF)] 1]
  if {$divider ne "/" && [llength [info commands sta::set_path_divider]]} {
    sta::set_path_divider $divider
    read_spef $::env(TERM_SPEF)
    sta::set_path_divider /
  } else {
    read_spef $::env(TERM_SPEF)
  }
}

# The figures of a report_checks path: the time column of each line, read from its end.
proc path_figures {text} {
  set figures [dict create launch - arrival - edge - capture - crpr 0 uncertainty 0 check 0 external 0 required - slack -]
  set part data
  set last -
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set numbers {}
    foreach word $words {
      if {![string is double -strict $word]} break
      lappend numbers $word
    }
    set described [string trim [join [lrange $words [llength $numbers] end]]]
    set time [lindex $numbers end]
    set step [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : 0}]
    if {$part eq "data"} {
      if {[dict get $figures launch] eq "-" && [regexp {/(CLK|CLK_N|A_CLK) \(} $described]} {
        dict set figures launch $time
      }
      if {$described eq "data arrival time"} {
        dict set figures arrival $time
        set part capture
      }
    } elseif {$part eq "capture"} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $described] || $described eq "max_delay" || $described eq "min_delay"} {
        dict set figures edge $time
      } elseif {$described eq "clock reconvergence pessimism"} {
        dict set figures crpr $step
      } elseif {$described eq "clock uncertainty"} {
        dict set figures uncertainty $step
      } elseif {[string match "library * time" $described]} {
        dict set figures check $step
      } elseif {$described in {"output external delay" "input external delay"}} {
        dict set figures external $step
      } elseif {$described eq "data required time"} {
        dict set figures required $time
        set part slack
      } elseif {$time ne "" && [dict get $figures crpr] == 0 && [dict get $figures uncertainty] == 0 \
        && [dict get $figures check] == 0 && [dict get $figures external] == 0} {
        set last $time
      }
    } elseif {[regexp {slack \((MET|VIOLATED)\)} $described]} {
      dict set figures slack $time
    }
  }
  if {$last ne "-" && [dict get $figures edge] ne "-"} {
    dict set figures capture [format %.4f [expr {$last - [dict get $figures edge]}]]
  }
  return $figures
}

# paths of this mode
set table [open $out_dir/$label.tsv w]
puts $table [join {label path side launch arrival edge capture crpr uncertainty check external required slack} \t]
set stream [open $::env(TERM_PATHS) r]
foreach line [split [read $stream] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] path line_mode side from to
  if {$line_mode ne $mode} continue
  set from_objects [expr {[llength [get_ports -quiet $from]] ? [get_ports $from] : [get_pins $from]}]
  set to_objects [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  sta::redirect_string_begin
  report_checks -path_delay $side -from $from_objects -to $to_objects -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4
  set text [sta::redirect_string_end]
  set report [open $out_dir/$label.$path.rpt w]
  puts $report "$label: $path ($side)"
  puts $report $text
  close $report
  set figures [path_figures $text]
  puts $table [join [concat [list $label $path $side] [dict values [dict remove $figures]]] \t]
}
close $stream
close $table
puts "timed the paths of $mode at $corner as $label"
