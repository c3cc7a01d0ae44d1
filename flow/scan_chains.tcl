# Scan group and chain description, traced from a layout database
source flow/settings.tcl
# A released layout can be read from its final DEF as well.
if {[info exists ::env(ZSR_CHAIN_DEF)]} {
  set layout_file $::env(ZSR_CHAIN_DEF)
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $layout_file
} else {
  set layout_file $::env(ZSR_CHAIN_DB)
  read_db $layout_file
}
set block [ord::get_db_block]
set group_count 4
set chain_count 4

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_name {inst} {
  [$inst getMaster] getName
}

proc plain {name} {
  string map {\\ {}} $name
}

# Buffers, delay cells and inverter pairs are looked through, and an odd count of inverters stops
# the trace.
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [master_name $inst]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {$inverted} {
      error "an odd number of inverters lies ahead of [$inst getName]"
    } else {
      return $driver
    }
  }
}

proc clock_gate_of {flop} {
  set inst [[source_of [[$flop findITerm CLK] getNet]] getInst]
  if {![string match sg13g2_slgcp_* [master_name $inst]]} {
    error "[$flop getName] has no clock gate ahead of it, but [$inst getName]"
  }
  return $inst
}

# A register-level gate below a group gate, or NULL where the flop's gate is the group gate
proc register_gate_of {flop} {
  set gate [clock_gate_of $flop]
  set above [source_of [[$gate findITerm CLK] getNet]]
  if {$above ne "NULL" && [string match sg13g2_slgcp_* [master_name [$above getInst]]]} {
    return $gate
  }
  return NULL
}

proc group_gate_of {flop} {
  set gate [clock_gate_of $flop]
  set above [source_of [[$gate findITerm CLK] getNet]]
  if {$above ne "NULL" && [string match sg13g2_slgcp_* [master_name [$above getInst]]]} {
    return [$above getInst]
  }
  return $gate
}

proc scan_out_mux {block index} {
  set inst [[source_of [[[$block findInst pad_out_data_$index] findITerm c2p] getNet]] getInst]
  if {![string match sg13g2_mux2_* [master_name $inst]]} {
    error "pad_out_data_$index is driven by [$inst getName], no scan-out mux"
  }
  return $inst
}

# Since release 1.2 the threshold register's bit 0 stores its value inverted: D takes the load mux's
# inverted output and an inverter behind Q feeds the readers. A tester sees the inverse of
# THRESHOLD[0] where this flop shifts out, so release 1.3's description marks it.
set inverted_bits {}
set database_name [file tail $layout_file]
# DEF puts each pin of an ordered scan cell in parentheses of its own. The committed descriptions of
# releases 1.1 and 1.2 put the whole cell in one pair, which the DEF reader rejects, and keep it.
set def_cell {( %s IN %s OUT %s )}
# The speed grade synthesizes the patched register afresh. Its bit 0 resets to 1, and the kit's scan
# flops only reset to 0, so that flop stores the inverse too, under the name of a set register.
if {$signoff_view} {
  set inverted_bits {u_core/u_config_bank/threshold[0]$_DFFE_PN1P_ THRESHOLD[0]}
  set database_name "the $grade MHz grade's $database_name"
  set def_cell {%s ( IN %s ) ( OUT %s )}
} elseif {[info exists ::env(ZSR_RELEASE)] && $::env(ZSR_RELEASE) eq "1.3"} {
  set inverted_bits {u_core/u_config_bank/threshold[0]$_DFFE_PN0P_ THRESHOLD[0]}
  set database_name "release 1.3's $database_name"
  set def_cell {%s ( IN %s ) ( OUT %s )}
}

# The flop must show the inverted storage in the database: its Q reaches its readers through one
# inverter alone, beside the next flop's scan input, and its D is not driven by an inverter.
proc check_inverted {inst} {
  set name [$inst getName]
  set q [[$inst findITerm Q] getNet]
  set readers {}
  foreach iterm [$q getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend readers [master_name [$iterm getInst]]
  }
  if {[llength $readers] != 1 || ![string match sg13g2_inv_* [lindex $readers 0]]} {
    error "[plain $name] drives [join $readers {, }] from Q, not one inverter"
  }
  set driver [[driver_of [[$inst findITerm D] getNet]] getInst]
  if {[string match sg13g2_inv_* [master_name $driver]]} {
    error "[plain $name] takes D from the inverter [$driver getName], so it stores its bit as it is"
  }
}

# chains, traced back from each scan-out mux
set chains {}
for {set index 0} {$index < $group_count * $chain_count} {incr index} {
  set mux [scan_out_mux $block $index]
  set net [[$mux findITerm A1] getNet]
  set cells {}
  set scan_in ""
  while {$scan_in eq ""} {
    set driver [source_of $net]
    set inst [$driver getInst]
    set master [master_name $inst]
    if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} {
      set cells [linsert $cells 0 [list flop $inst]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dl* $master]} {
      set cells [linsert $cells 0 [list latch $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match sg13g2_IOPadIn $master]} {
      set scan_in [[[$inst findITerm pad] getNet] getName]
    } else {
      error "chain to out_data\[$index\] reaches [$inst getName] ($master)"
    }
    if {[llength $cells] > 10000} {
      error "chain to out_data\[$index\] does not end"
    }
  }

  # The group is the scan enable that all of the chain's clock gates share.
  # A flop behind a register-level gate belongs to the group gate above it.
  set enables {}
  set gates {}
  set register_gates {}
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind ne "flop"} continue
    set gate [group_gate_of $inst]
    dict set gates [$gate getName] 1
    dict set enables [[source_of [[$gate findITerm SCE] getNet]] getInst] 1
    set register_gate [register_gate_of $inst]
    if {$register_gate ne "NULL"} { dict set register_gates [$register_gate getName] 1 }
  }
  if {[dict size $enables] != 1} {
    error "chain to out_data\[$index\] runs through [dict size $enables] scan groups"
  }
  lappend chains [dict create index $index scan_in $scan_in scan_out "out_data\[$index\]" \
    cells $cells gates [dict keys $gates] enable [dict keys $enables] register_gates [dict keys $register_gates]]
}

# chains of one group share its enable, and each group has its own
set group_enables {}
foreach chain $chains {
  dict lappend group_enables [expr {[dict get $chain index] / $chain_count}] [dict get $chain enable]
}
dict for {g enables} $group_enables {
  if {[llength [lsort -unique $enables]] != 1} {
    error "the chains of group $g sit behind different scan enables"
  }
  dict set group_enables $g [lindex $enables 0]
}
if {[llength [lsort -unique [dict values $group_enables]]] != $group_count} {
  error "two groups share a scan enable"
}

dict for {name bit} $inverted_bits {
  set found {}
  foreach chain $chains {
    foreach cell [dict get $chain cells] {
      if {[plain [[lindex $cell 1] getName]] eq $name} { lappend found [lindex $cell 1] }
    }
  }
  if {[llength $found] != 1} {
    error "$name lies [llength $found] times in the chains"
  }
  check_inverted [lindex $found 0]
}

# A flop's name ends in the kind of register that synthesis made of it, with its reset value.
proc register_reset {name} {
  if {[regexp {^(.*)\$_DFFE?_[NP]{1,2}([01])P?_$} $name -> register value]} {
    return [list $register $value]
  }
  return {}
}

# The kit's scan flops reset to zero, so a flop whose register resets to one holds that register's
# inverse, and a tester sees the inverse.
proc reset_to_one {chains} {
  set flops {}
  foreach chain $chains {
    foreach cell [dict get $chain cells] {
      set inst [lindex $cell 1]
      set name [plain [$inst getName]]
      lassign [register_reset $name] register value
      if {$value ne "1"} continue
      if {![string match sg13g2_sdfrbp* [master_name $inst]]} {
        error "$name resets to one on a [master_name $inst]"
      }
      dict set flops $name $register
    }
  }
  return $flops
}

# Release 1.5 marks every register that resets to one.
if {$spare_cells || [info exists ::env(ZSR_METAL)]} {
  dict for {name register} [reset_to_one $chains] {
    if {![dict exists $inverted_bits $name]} {
      dict set inverted_bits $name $register
    }
  }
}

# A flop whose RESET_B is tied high holds whatever it powered up with until the chains are loaded.
proc without_reset {inst} {
  set name [plain [$inst getName]]
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "the reset of $name has no driver on [$net getName]"
    }
    set source [$driver getInst]
    set master [master_name $source]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_tie* $master]} {
      if {($master eq "sg13g2_tielo") != $inverted} {
        error "$name is held in reset by [$source getName]"
      }
      return 1
    } else {
      return 0
    }
  }
  error "the reset of $name is not connected"
}

# Release 1.6 marks every flop without a reset, so that a tester masks it on the first unload.
set no_reset {}
set chain_unknowns {}
set chain_flops 0
set mark_no_reset [expr {[info exists ::env(ZSR_MARK_NO_RESET)] && $::env(ZSR_MARK_NO_RESET) eq "1"}]
if {$mark_no_reset || [info exists ::env(ZSR_SCAN_CHECK)]} {
  foreach chain $chains {
    set unknowns 0
    foreach cell [dict get $chain cells] {
      lassign $cell kind inst
      if {$kind ne "flop"} continue
      incr chain_flops
      if {[without_reset $inst]} {
        dict set no_reset [plain [$inst getName]] 1
        incr unknowns
      }
    }
    dict set chain_unknowns [dict get $chain index] $unknowns
  }
}

proc flop_note {inst} {
  set name [plain [$inst getName]]
  set notes {}
  if {[dict exists $::inverted_bits $name]} {
    lappend notes "inverted [dict get $::inverted_bits $name]"
  }
  if {$::mark_no_reset && [dict exists $::no_reset $name]} {
    lappend notes unknown
  }
  join $notes "  "
}

# Flops of a written description: group, chain, position and mark of each
proc read_description {file} {
  set stream [open $file r]
  set flops {}
  set chain {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^group (\d+) chain (\d+)$} $line -> group index]} {
      set chain [list $group $index]
    } elseif {$chain ne {} && [regexp {^ +(\d+) (\S+)(?:  (.*))?$} $line -> position name note]} {
      dict set flops $name [list {*}$chain $position $note]
    }
  }
  close $stream
  if {![dict size $flops]} {
    error "$file lists no flops"
  }
  return $flops
}

# Errata of a released description, which must hold the traced chains flop for flop. They list the
# flops that release 1.5 marks as inverted and the released description leaves unmarked.
if {[info exists ::env(ZSR_SCAN_ERRATA)]} {
  set released_file $::env(ZSR_SCAN_ERRATA)
  set released [read_description $released_file]
  set reset_to_one [reset_to_one $chains]
  set rows {}
  set flop_count 0
  foreach chain $chains {
    set index [dict get $chain index]
    set place [list [expr {$index / $chain_count}] [expr {$index % $chain_count}]]
    set position 0
    foreach cell [dict get $chain cells] {
      lassign $cell kind inst
      if {$kind ne "flop"} continue
      incr position
      incr flop_count
      set name [plain [$inst getName]]
      if {![dict exists $released $name]} {
        error "$name lies in chain $place of the layout, but not in $released_file"
      }
      lassign [dict get $released $name] described_group described_chain described_position note
      if {[list $described_group $described_chain $described_position] ne [list {*}$place $position]} {
        error "$name lies at $position in chain $place of the layout, but at $described_position in chain\
          $described_group $described_chain of $released_file"
      }
      if {![dict exists $reset_to_one $name] || [dict exists $inverted_bits $name]} continue
      if {$note ne ""} {
        error "$name is marked \"$note\" in $released_file"
      }
      lassign [register_reset $name] register value
      lappend rows [format "%-6d %-6d %-13s %8d %6s  %s  %s" {*}$place [dict get $chain scan_out] $position $value $name $register]
    }
  }
  if {$flop_count != [dict size $released]} {
    error "$released_file lists [dict size $released] flops, the layout's chains $flop_count"
  }

  set out_dir $::env(ZSR_HANDOFF)
  file mkdir $out_dir
  set stream [open $out_dir/scan_errata.txt w]
  puts $stream "# Scan errata of [$block getName], generated by make scan-errata with flow/scan_chains.tcl from $database_name and $released_file"
  puts $stream "# Each flop below stores the inverse of a register that resets to 1, since the kit's scan flops"
  puts $stream "# reset only to 0, so it shifts out that inverse (0 after a reset). The scan description leaves"
  puts $stream "# these flops unmarked, where release 1.5 marks such a flop \"inverted REGISTER\"."
  puts $stream "# [llength $rows] flops, at the chain and position that the description gives"
  puts $stream ""
  puts $stream [format "%-6s %-6s %-13s %8s %6s  %s  %s" group chain scan_out position reset flop register]
  puts $stream [join $rows \n]
  close $stream
  puts "errata: [llength $rows] flops of $flop_count shift out an unmarked inverse"
  puts "wrote $out_dir/scan_errata.txt"
  exit
}

# Check of a written description's unknown marks and count against the layout
if {[info exists ::env(ZSR_SCAN_CHECK)]} {
  set described_file $::env(ZSR_SCAN_CHECK)
  set described [read_description $described_file]
  set failures 0
  foreach chain $chains {
    foreach cell [dict get $chain cells] {
      lassign $cell kind inst
      if {$kind ne "flop"} continue
      set name [plain [$inst getName]]
      if {![dict exists $described $name]} {
        puts "FAIL $name is on the chain to [dict get $chain scan_out], but not in the description"
        incr failures
        continue
      }
      set marked [regexp {(^|\s)unknown$} [lindex [dict get $described $name] 3]]
      dict unset described $name
      if {[dict exists $no_reset $name] && !$marked} {
        puts "FAIL $name has no reset and is not marked unknown"
        incr failures
      } elseif {![dict exists $no_reset $name] && $marked} {
        puts "FAIL $name has a reset and is marked unknown"
        incr failures
      }
    }
  }
  foreach name [dict keys $described] {
    puts "FAIL $name is in the description, but on no chain"
    incr failures
  }
  set stream [open $described_file r]
  set text [read $stream]
  close $stream
  set count "[dict size $no_reset] of $chain_flops chain flops have no reset"
  if {![regexp -line "^# $count\\.\$" $text]} {
    puts "FAIL the description does not give the count \"$count\""
    incr failures
  }
  if {$failures} {
    error "scan description check: $failures FAIL lines on $described_file"
  }
  puts "PASS $described_file marks the [dict size $no_reset] flops without a reset, of $chain_flops on the chains, as unknown and counts them"
  exit
}

# text description
set out_dir $::env(ZSR_HANDOFF)
file mkdir $out_dir
set stream [open $out_dir/scan_chains.txt w]
set header "written by flow/scan_chains.tcl from $database_name"
puts $stream "# Scan chains of [$block getName], $header"
if {[dict size $inverted_bits]} {
  puts $stream "# A flop marked \"inverted BIT\" stores the inverse of register bit BIT, and that inverse is what it shifts out."
}
if {$mark_no_reset} {
  puts $stream "# A flop marked \"unknown\" has no reset and shifts out an unknown value until the chains have been loaded once, so a tester masks it on the first unload."
  puts $stream "# [dict size $no_reset] of $chain_flops chain flops have no reset."
}
puts $stream ""
puts $stream [format "%-6s %-6s %-14s %-13s %7s %8s" group chain scan_in scan_out length latches]
foreach chain $chains {
  set index [dict get $chain index]
  set kinds [lmap cell [dict get $chain cells] {lindex $cell 0}]
  puts $stream [format "%-6d %-6d %-14s %-13s %7d %8d" [expr {$index / $chain_count}] [expr {$index % $chain_count}] \
    [dict get $chain scan_in] [dict get $chain scan_out] [llength [lsearch -all $kinds flop]] [llength [lsearch -all $kinds latch]]]
}
foreach chain $chains {
  set index [dict get $chain index]
  set kinds [lmap cell [dict get $chain cells] {lindex $cell 0}]
  puts $stream ""
  puts $stream "group [expr {$index / $chain_count}] chain [expr {$index % $chain_count}]"
  puts $stream "scan_in [dict get $chain scan_in]"
  puts $stream "scan_out [dict get $chain scan_out]"
  puts $stream "length [llength [lsearch -all $kinds flop]]"
  if {$mark_no_reset} {
    puts $stream "unknown [dict get $chain_unknowns $index]"
  }
  puts $stream "clock_gates [lsort [lmap name [dict get $chain gates] {plain $name}]]"
  if {[llength [dict get $chain register_gates]]} {
    puts $stream "register_gates [lsort [lmap name [dict get $chain register_gates] {plain $name}]]"
  }
  set position 0
  foreach cell [dict get $chain cells] {
    lassign $cell kind inst
    if {$kind eq "flop"} {
      incr position
      puts $stream [string trimright [format "  %4d %s  %s" $position [plain [$inst getName]] [flop_note $inst]]]
    } else {
      puts $stream "  lockup [plain [$inst getName]]"
    }
  }
}
close $stream

# DEF scan chain section
set stream [open $out_dir/scan_chains.def w]
puts $stream "# Scan chains of [$block getName], $header"
puts $stream "VERSION 5.8 ;"
puts $stream "DESIGN [$block getName] ;"
puts $stream "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  set index [dict get $chain index]
  puts $stream "  - chain_$index"
  puts $stream "    + PARTITION group_[expr {$index / $chain_count}]"
  puts $stream "    + START PIN link_data\[$index\]"
  puts $stream "    + ORDERED"
  foreach cell [dict get $chain cells] {
    lassign $cell kind inst
    if {$kind eq "flop"} {
      set note [flop_note $inst]
      puts $stream [string trimright "      [format $def_cell [$inst getName] SCD Q] [expr {$note eq {} ? {} : "# $note"}]"]
    } else {
      puts $stream "      [format $def_cell [$inst getName] D Q]"
    }
  }
  puts $stream "    + STOP PIN out_data\[$index\] ;"
}
puts $stream "END SCANCHAINS"
puts $stream "END DESIGN"
close $stream

foreach chain $chains {
  set kinds [lmap cell [dict get $chain cells] {lindex $cell 0}]
  puts [format "chain %2d %s to %s: %d flops, %d lockup latches" [dict get $chain index] [dict get $chain scan_in] \
    [dict get $chain scan_out] [llength [lsearch -all $kinds flop]] [llength [lsearch -all $kinds latch]]]
}
dict for {name bit} $inverted_bits {
  puts "marked $name as storing $bit inverted"
}
if {$mark_no_reset} {
  puts "marked [dict size $no_reset] of $chain_flops chain flops as unknown, having no reset"
}
puts "wrote $out_dir/scan_chains.txt and scan_chains.def"
