# Pad nets' load after extraction

# The extraction takes each of the bond pad's six pin plates (Metal2 to TopMetal2) as a plate of its
# own over the substrate, at about 80 aF/um2 on Metal2 to Metal5, and gives each pad net 1.62 pF.
# On silicon the plates are one stack, and only its Metal2 face and its edges see the substrate.
# ZSR_PAD_NETS=bond_pad puts that stack's capacitance in place of the extracted one. It is off by
# default, because the layouts and hand-off views of releases 1.0 to 1.2 were built without it.
set bond_pad_master bondpad_70x70
set bond_pad_capacitance 0.12

proc pad_nets_physical {} {
  expr {[info exists ::env(ZSR_PAD_NETS)] && $::env(ZSR_PAD_NETS) eq "bond_pad"}
}

# signal nets that reach a bond pad, by name
proc pad_net_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::bond_pad_master} continue
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend names [$net getName]
  }
  lsort $names
}

# Each pad net of a SPEF text keeps its resistors and gets the bond pad capacitance, on the bond
# pad's node, as its only capacitance. The couplings between neighbouring pads go too, since the
# estimate holds them. Returns the new text and the count of nets changed.
proc bond_pad_spef {text} {
  set out {}
  set changed 0
  foreach block [split [string map {"\n*D_NET " "\x01*D_NET "} $text] \x01] {
    if {![string match "\\*D_NET *" $block] ||
        ![regexp -line "^\\*I (\\S+) \\S+ \\*D $::bond_pad_master\$" $block -> node]} {
      lappend out $block
      continue
    }
    set cap [string first "\n*CAP\n" $block]
    set res [string first "\n*RES" $block]
    if {$cap < 0 || $res < $cap} {
      error "pad net without *CAP and *RES sections: [lindex [split $block \n] 0]"
    }
    set head [lrange [lindex [split $block \n] 0] 0 1]
    set conn [string range $block [expr {[string first \n $block] + 1}] [expr {$cap + 5}]]
    set rest [string range $block $res end]
    lappend out "$head $::bond_pad_capacitance\n${conn}1 $node $::bond_pad_capacitance$rest"
    incr changed
  }
  list [join $out \n] $changed
}

# After extract_parasitics: the pad nets go to the timer again with the bond pad capacitance.
proc pad_net_parasitics {} {
  if {![pad_nets_physical]} return
  set names [pad_net_names]
  close [file tempfile spef /tmp/pad_nets.spef]
  write_spef -nets $names $spef
  set stream [open $spef r]
  set text [read $stream]
  close $stream
  lassign [bond_pad_spef $text] text changed
  if {$changed != [llength $names]} {
    error "$changed of [llength $names] pad nets rewritten"
  }
  set stream [open $spef w]
  puts -nonewline $stream $text
  close $stream
  read_spef $spef
  file delete $spef
  puts "pad nets: $changed nets at $::bond_pad_capacitance pF"
}
