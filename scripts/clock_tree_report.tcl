# Clock gates of a final layout and where they sit, the delay cells behind each, and the leaves'
# fanout
read_db $::env(ZSR_CLOCK_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(ZSR_CLOCK_REPORT) w]

proc driver {net} {
  if {$net eq "NULL"} { return NULL }
  set iterm [$net getFirstOutput]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}
}

proc is_gate {inst} {
  expr {$inst ne "NULL" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]}
}

# the gate above a net, through buffers and delay cells
proc gate_above {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && ![is_gate $inst] && [$inst findITerm A] ne "NULL"} {
    set inst [driver [[$inst findITerm A] getNet]]
  }
  expr {[is_gate $inst] ? $inst : "NULL"}
}

# gates
set rows {}
set kinds {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set name [$inst getName]
  set above [gate_above [[$inst findITerm CLK] getNet]]
  set sram 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set sram 1 }
  }
  if {[regexp {u_page\d_clock_gate} $name]} {
    set kind "SRAM page gate"
  } elseif {$above ne "NULL"} {
    set kind "register-level gate"
  } else {
    set kind "unit gate"
  }
  set delays 0
  set net [[$inst findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {_gate_delay_\d+$} [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    incr delays
    set net [[$next findITerm X] getNet]
  }
  lassign [$inst getLocation] x y
  dict incr kinds $kind
  lappend rows [list $kind $name [format %.1f [expr {double($x) / $unit}]] [format %.1f [expr {double($y) / $unit}]] \
    $delays [expr {$above eq "NULL" ? "-" : [$above getName]}]]
}
puts $out "clock gates: [join [lmap {kind count} $kinds {format "%d %ss" $count $kind}] {, }]"
puts $out [format "%-22s %-64s %9s %9s %6s %s" kind gate x_um y_um delays "gate above"]
foreach row [lsort -index 1 [lsort -index 0 $rows]] {
  puts $out [format "%-22s %-64s %9s %9s %6s %s" {*}$row]
}

# leaves: nets whose loads are register clock pins, by their sink count
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks} { dict incr leaves $sinks }
}
puts $out ""
puts $out "leaves by register sinks"
set total 0
foreach count [lsort -integer [dict keys $leaves]] {
  puts $out [format "%3d sinks %5d leaves" $count [dict get $leaves $count]]
  incr total [dict get $leaves $count]
}
puts $out "$total leaves, at most [tcl::mathfunc::max {*}[dict keys $leaves]] sinks"
close $out
puts "clock report: [llength $rows] gates, $total leaves"
