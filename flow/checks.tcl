# Checks that stop a stage

# An SDC line whose object is missing is only a warning to the timer, so the file is read here with
# its messages caught, and any "not found" stops the stage.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set missing [lsearch -all -inline -regexp [split $messages \n] {not found}]
  if {[llength $missing]} {
    error "$file names [llength $missing] objects that do not exist"
  }
}

# The timer lists an endpoint that set_max_delay alone bounds as unconstrained, and a port on which a
# clock is created as an endpoint, so these are confirmed by a path search before they count.
proc check_constraints {mode} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  puts -nonewline $messages
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set faults 0
  set kind ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.+)\.$} $line -> kind]} continue
    if {![regexp {^\s+(\S.*)$} $line -> name]} continue
    if {[string match "unconstrained endpoint*" $kind]} {
      if {$name in $clock_ports} continue
      set object [get_ports -quiet $name]
      if {![llength $object]} { set object [get_pins -quiet $name] }
      with_output_to_variable path { report_checks -to $object -path_delay min_max }
      if {[string match "*slack*" $path]} continue
    }
    puts "$mode: $kind: $name"
    incr faults
  }
  if {$faults} {
    error "$faults constraint gaps in mode $mode"
  }
  puts "$mode: every endpoint constrained and every register clocked"
}

# Macros lie inside the core on the manufacturing grid, apart from each other, and fixed in place.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the $grid database unit grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  foreach fault $faults { puts "macro: $fault" }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
  }
  puts "[llength $macros] macros inside the core, on the grid, apart and fixed"
}

# Every supply pin of every instance, pads and macros too, sits on a supply net of its own kind.
proc check_supplies {} {
  set block [ord::get_db_block]
  set pins 0
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set fault "is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        set fault "is on [$net getName], a [$net getSigType] net"
      } else {
        continue
      }
      incr faults
      if {$faults <= 20} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] $fault" }
    }
  }
  if {$faults} {
    error "$faults of $pins supply pins are not on a supply net of their kind"
  }
  puts "$pins supply pins on their supply nets"
}
