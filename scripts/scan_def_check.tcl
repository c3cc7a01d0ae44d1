# The scan description's DEF, read by the DEF reader into the layout it was traced from
source flow/settings.tcl

set stream [open $::env(CHECK_DEF) r]
set layout [read $stream]
close $stream
set stream [open $::env(CHECK_SCAN_DEF) r]
set scan [read $stream]
close $stream

set first [string first "SCANCHAINS " $scan]
set last [string first "END SCANCHAINS" $scan]
if {$first < 0 || $last < 0} {
  error "$::env(CHECK_SCAN_DEF) has no SCANCHAINS section"
}
if {[string first "\nSCANCHAINS " $layout] >= 0} {
  error "$::env(CHECK_DEF) has a SCANCHAINS section of its own"
}
set section [string range $scan $first [expr {$last + 13}]]
regexp {^SCANCHAINS (\d+) ;} $section -> chain_count
set cell_count [regexp -all -line {^\s+\S+ \( IN \S+ \) \( OUT \S+ \)} $section]

# The section goes ahead of END DESIGN in a copy of the layout.
set end [string last "END DESIGN" $layout]
close [file tempfile merged /tmp/scan_def_check.def]
set stream [open $merged w]
puts -nonewline $stream "[string range $layout 0 [expr {$end - 1}]]$section\n[string range $layout $end end]"
close $stream

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set failed [catch {read_def $merged} message]
file delete $merged
if {$failed} {
  puts "FAIL scan DEF: the DEF reader stopped: $message"
  exit 1
}

set chains [[[ord::get_db_block] getDft] getScanChains]
set cells 0
foreach chain $chains {
  foreach partition [$chain getScanPartitions] {
    foreach list [$partition getScanLists] {
      incr cells [llength [$list getScanInsts]]
    }
  }
}
if {[llength $chains] != $chain_count || $cells != $cell_count} {
  puts "FAIL scan DEF: [llength $chains] of $chain_count chains and $cells of $cell_count cells read"
  exit 1
}
puts "PASS scan DEF: $chain_count chains and $cells cells read by the DEF reader"
