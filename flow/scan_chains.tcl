# Scan group and chain description, traced from a layout database
source flow/settings.tcl
read_db $::env(ZSR_CHAIN_DB)
set block [ord::get_db_block]
set out_dir $::env(ZSR_HANDOFF)
file mkdir $out_dir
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

proc scan_out_mux {block index} {
  set inst [[source_of [[[$block findInst pad_out_data_$index] findITerm c2p] getNet]] getInst]
  if {![string match sg13g2_mux2_* [master_name $inst]]} {
    error "pad_out_data_$index is driven by [$inst getName], no scan-out mux"
  }
  return $inst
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
  set enables {}
  set gates {}
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind ne "flop"} continue
    set gate [clock_gate_of $inst]
    dict set gates [$gate getName] 1
    dict set enables [[source_of [[$gate findITerm SCE] getNet]] getInst] 1
  }
  if {[dict size $enables] != 1} {
    error "chain to out_data\[$index\] runs through [dict size $enables] scan groups"
  }
  lappend chains [dict create index $index scan_in $scan_in scan_out "out_data\[$index\]" \
    cells $cells gates [dict keys $gates] enable [dict keys $enables]]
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

# text description
set stream [open $out_dir/scan_chains.txt w]
set header "written by flow/scan_chains.tcl from [file tail $::env(ZSR_CHAIN_DB)]"
puts $stream "# Scan chains of [$block getName], $header"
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
  puts $stream "clock_gates [lsort [lmap name [dict get $chain gates] {plain $name}]]"
  set position 0
  foreach cell [dict get $chain cells] {
    lassign $cell kind inst
    if {$kind eq "flop"} {
      incr position
      puts $stream [format "  %4d %s" $position [plain [$inst getName]]]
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
      puts $stream "      ( [$inst getName] IN SCD OUT Q )"
    } else {
      puts $stream "      ( [$inst getName] IN D OUT Q )"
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
puts "wrote $out_dir/scan_chains.txt and scan_chains.def"
