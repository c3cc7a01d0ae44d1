# Timing view of release 1.3, shared by its ECO, its reports and its hand-off: the kit's cell
# Liberty, the technology LEF's cut resistances, the corner's RC as sign-off scales it, and pad nets
# carrying only the bond pad's own load from sdc/pad_load.sdc

set r13_rc_scale {slow 1.12 typical 1 fast 0.88}
# setup slack that the ECO's sizing aims for at slow in this view
set r13_setup_margin 0.05

# The placement stage leaves the platform's cut resistances in the database (2 ohm for Via1 to Via4),
# a tenth of the technology LEF's, which sign-off extracts with.
proc r13_cut_resistances {} {
  set stream [open $::tech_lef r]
  set layer ""
  set kind ""
  set cuts {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
      set kind ""
    } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> kind]} {
    } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $stream
  if {[dict size $cuts] < 6} {
    error "the technology LEF gave resistances for only [dict size $cuts] cut layers"
  }
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# nets that reach a bond pad
proc r13_pad_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bondpad_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  dict keys $nets
}

# Extraction at the corner's RC, written to a SPEF and read back. The extractor counts the pad and
# bond pad cells' pin shapes as wire on the pad nets, so those nets are left out of the SPEF, as
# sign-off leaves them out, and the bond pad's load comes from sdc/pad_load.sdc instead.
proc r13_parasitics {corner spef} {
  r13_cut_resistances
  set_extraction_rules_file $::rcx_rules
  extract_parasitics
  write_spef $spef.extracted
  set pad_nets [r13_pad_nets]
  if {[llength $pad_nets] != 51} {
    error "[llength $pad_nets] pad nets found, where the chip has 51 signal pads"
  }
  set stream [open $spef.extracted r]
  set text [read $stream]
  close $stream
  file delete $spef.extracted

  set scale [dict get $::r13_rc_scale $corner]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "no *C_UNIT 1 PF line in the extracted SPEF"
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
    lappend dropped [dict get $ids $name]
  }

  set out [open $spef w]
  set keep 1
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set keep [expr {$id ni $dropped}]
      if {!$keep} { incr count }
    }
    if {$keep} { puts $out $line }
    if {!$keep && $line eq "*END"} { set keep 1 }
  }
  close $out
  if {$count != [llength $pad_nets]} {
    error "[llength $pad_nets] pad nets, but $count left out of the SPEF"
  }
  read_spef $spef
  puts "parasitics at $corner: RC x$scale, cut resistances of the technology LEF, $count pad nets on sdc/pad_load.sdc"
}

# The mode's constraints with the bond pads' load
proc r13_constraints {mode} {
  set ::clock_tree_built 1
  read_constraints sdc/$mode.sdc
  read_constraints sdc/pad_load.sdc
  set_propagated_clock [all_clocks]
}
