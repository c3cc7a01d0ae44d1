# The sign-off view of the stages that time or repair, taken by a layout whose grade asks for it
# (settings: signoff_view). Each mode keeps its own constraints with the bond pads' load, and each
# mode at each loaded corner is a timing scene of its own, so that one session repairs every path as
# the mode that times it judges it, and no path that no mode times. The cell Liberty is the kit's at
# every corner, the cut resistances are the technology LEF's, and each corner takes sign-off's RC
# scaling. The 137 MHz releases keep the flow's own view, so that they rebuild as released.

source flow/release13.tcl

set view_modes {func capture shift}

proc corner_libs {corner} {
  dict get [list slow $::slow_libs typical $::typical_libs fast $::fast_libs] $corner
}

proc view_scenes {} {
  lmap scene [sta::scenes] { $scene name }
}

# The libraries of the corners, each mode's constraints, and a scene for each mode and corner.
# Before the clock tree, clocks stay ideal; after it they are propagated in every mode.
proc load_view {corners {modes ""}} {
  if {$modes eq ""} { set modes $::view_modes }
  set ::view_corners $corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty $lib }
  }
  foreach mode $modes {
    set_mode $mode
    read_constraints sdc/$mode.sdc
    read_constraints sdc/pad_load.sdc
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
    }
  }
  view_propagate
  view_sram_advance
  set_mode [lindex $modes 0]
  view_wire_rc
  puts "view: modes $modes at corners $corners, scenes [view_scenes]"
}

# After the tree, every mode's clocks are propagated, and the SRAM clock pins lose the planned advance
# that stood for their tree before it was built.
proc view_propagate {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  set pins [sram_clock_pins]
  foreach mode [lsort -unique [lmap scene [view_scenes] { lindex [split $scene _] 0 }]] {
    set_mode $mode
    set_propagated_clock [all_clocks]
    unset_clock_latency $pins
  }
}

# Before the tree, the SRAM clock pins are timed with the advance that their own tree will give them
# at the slow corner, so that placement repair sees the read and write paths as they will be.
proc view_sram_advance {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} return
  set pins [sram_clock_pins]
  foreach mode [lsort -unique [lmap scene [view_scenes] { lindex [split $scene _] 0 }]] {
    set_mode $mode
    set_clock_latency -$::sram_advance_least $pins
  }
}

# Estimates: the platform's wire values with the technology LEF's cut resistances, and each scene's
# capacitance scaled as sign-off scales its corner's extraction.
proc view_wire_rc {} {
  source $::rc_settings
  r13_cut_resistances
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set ohms [$layer getResistance]
    if {$ohms > 0} { set_layer_rc -via [$layer getName] -resistance [expr {$ohms / 1000.0}] }
  }
  set rc [platform_wire_rc]
  foreach scene [view_scenes] {
    set scale [dict get $::r13_rc_scale [lindex [split $scene _] end]]
    dict for {layer values} [dict get $rc layers] {
      lassign $values res cap
      set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] -corner $scene
    }
    foreach kind {signal clock} {
      lassign [dict get $rc $kind] res cap
      set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * $scale}] -corner $scene
    }
  }
}

# The platform's wire values, read from its RC script
proc platform_wire_rc {} {
  set stream [open $::rc_settings r]
  set text [read $stream]
  close $stream
  set layers {}
  foreach {- layer res cap} [regexp -all -inline -line \
      {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
    dict set layers $layer [list $res $cap]
  }
  set rc [dict create layers $layers]
  foreach kind {signal clock} {
    if {![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\$" $text -> res cap]} {
      error "no set_wire_rc -$kind line in $::rc_settings"
    }
    dict set rc $kind [list $res $cap]
  }
  if {[dict size $layers] < 5} {
    error "only [dict size $layers] layers in $::rc_settings"
  }
  return $rc
}

# Extraction for every scene: the routed metal with the LEF's cut resistances, without the pad nets,
# whose bond pads' load comes from sdc/pad_load.sdc, and with each scene's corner scaling.
proc view_extract {} {
  r13_cut_resistances
  set_extraction_rules_file $::rcx_rules
  extract_parasitics
  set base [file join $::layout_dir view_[pid].spef]
  write_spef $base
  set stream [open $base r]
  set text [read $stream]
  close $stream
  file delete $base
  set pad_nets [r13_pad_nets]
  if {[llength $pad_nets] != 51} {
    error "[llength $pad_nets] pad nets found, where the chip has 51 signal pads"
  }
  set ids {}
  foreach line [split [string range $text 0 [string first "*D_NET" $text]] \n] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      dict set ids [string map {\\ {}} $name] $id
    }
  }
  set dropped {}
  foreach name $pad_nets {
    if {![dict exists $ids $name]} { error "pad net $name is not in the SPEF's name map" }
    dict set dropped [dict get $ids $name] 1
  }
  set lines {}
  set keep 1
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set keep [expr {![dict exists $dropped $id]}]
      if {!$keep} { incr count }
    }
    if {$keep} { lappend lines $line }
    if {!$keep && $line eq "*END"} { set keep 1 }
  }
  if {$count != [llength $pad_nets]} {
    error "[llength $pad_nets] pad nets, but $count left out of the SPEF"
  }
  set text [join $lines \n]
  foreach corner $::view_corners {
    set scale [dict get $::r13_rc_scale $corner]
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "no *C_UNIT 1 PF line in the extracted SPEF"
    }
    set file [file join $::layout_dir view_[pid]_$corner.spef]
    set stream [open $file w]
    puts -nonewline $stream $scaled
    close $stream
    foreach scene [view_scenes] {
      if {[lindex [split $scene _] end] eq $corner} { read_spef -corner $scene $file }
    }
    file delete $file
  }
  puts "view parasitics: extracted with the LEF's cut resistances, $count pad nets on sdc/pad_load.sdc, corners $::view_corners scaled"
}

# Worst setup and hold slack of every scene, on one line each
proc report_view_timing {title} {
  foreach scene [view_scenes] {
    set figures {}
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -scene $scene -path_delay $side -format end -group_path_count 1 -digits 3 -sort_by_slack
      }
      set worst ""
      foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      lappend figures $side $worst
    }
    puts "$title: $scene $figures"
  }
}
