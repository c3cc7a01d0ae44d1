# Scan groups and chains by placed location, sourced right after the first global placement

set block [ord::get_db_block]
set group_count 4
set chain_count 4

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the kit has no cell $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

# A new cell sits at a given point until detailed placement makes it legal.
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Items are {instance x y root}.
proc part_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  set count [expr {max(1, [llength $items])}]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The set is cut across its longer side into parts of equal count,
# which keeps each part compact.
proc bisect {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis 2
  if {[llength $items] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
    set axis 1
  }
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {([llength $sorted] + 1) / 2}]
  concat [bisect [lrange $sorted 0 $cut-1] [expr {$parts / 2}]] [bisect [lrange $sorted $cut end] [expr {$parts / 2}]]
}

proc permutations {values} {
  if {[llength $values] <= 1} {
    return [list $values]
  }
  set result {}
  foreach value $values {
    foreach rest [permutations [lsearch -all -inline -exact -not $values $value]] {
      lappend result [concat [list $value] $rest]
    }
  }
  return $result
}

proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Greedy nearest-neighbour tour from a point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set d [distance $x $y [lindex $item 1] [lindex $item 2]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item - x y
  }
  return $order
}

# plain flops that must stay off the chains
proc kept_plain {name} {
  expr {[regexp {^u_core/(.+/)?u_\w+_sync/[^/]+$} $name] || [string match u_core/u_test_control/* $name]}
}

# scan enable and the group enables
set test_mode_net [[[$block findInst pad_test_mode] findITerm p2c] getNet]
set scan_en_net [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set units {link_receiver page_writer config_bank scanner compactor run_length_coder clock_divider}
set first_gate [$block findInst u_core/u_[lindex $units 0]_gate/u_cell]
set group_enables [list [[$first_gate findITerm SCE] getNet]]

set phase_flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {![string match u_core/u_test_control/* [$inst getName]] || [[$inst getMaster] findMTerm Q] eq "NULL"} continue
    set inst
  }]]
if {[llength $phase_flops] != 2} {
  error "expected the two phase flops in u_core/u_test_control, found [llength $phase_flops]"
}
lassign [centre [lindex $phase_flops 0]] control_x control_y

# Synthesis keeps only group_enable[0], which the RTL connects. The other three are built here as
# test_mode & (!scan_en | phase == g).
set phase_nets {}
set phase_inverted {}
foreach flop $phase_flops bit {0 1} {
  set net [output_net $flop Q]
  lappend phase_nets $net
  set inverter [new_cell sg13g2_inv_1 u_core/u_test_control/phase_inverter_$bit $control_x $control_y]
  [$inverter findITerm A] connect $net
  lappend phase_inverted [output_net $inverter Y]
}
for {set g 1} {$g < $group_count} {incr g} {
  set low [expr {$g & 1 ? [lindex $phase_nets 0] : [lindex $phase_inverted 0]}]
  set high [expr {$g & 2 ? [lindex $phase_nets 1] : [lindex $phase_inverted 1]}]
  set miss [new_cell sg13g2_nand2_1 u_core/u_test_control/group${g}_phase_miss $control_x $control_y]
  [$miss findITerm A] connect $low
  [$miss findITerm B] connect $high
  set open [new_cell sg13g2_nand2_1 u_core/u_test_control/group${g}_shift_open $control_x $control_y]
  [$open findITerm A] connect $scan_en_net
  [$open findITerm B] connect [output_net $miss Y]
  set enable [new_cell sg13g2_and2_1 u_core/u_test_control/group${g}_enable $control_x $control_y]
  [$enable findITerm A] connect $test_mode_net
  [$enable findITerm B] connect [output_net $open Y]
  set net [odb::dbNet_create $block u_core/group_enable_$g]
  [$enable findITerm X] connect $net
  lappend group_enables $net
}

# flops of each unit, behind its gate
set unit_flops {}
foreach unit $units {
  set gate [$block findInst u_core/u_${unit}_gate/u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate u_core/u_${unit}_gate/u_cell"
  }
  set root [[$gate findITerm CLK] getNet]
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} continue
    # A register-level gate below the unit gate brings its flops along, and the item keeps it.
    if {[[$inst getMaster] getName] eq $clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        set flop [$gated getInst]
        if {$flop eq $inst} continue
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [[$gated getMTerm] getName] ne "CLK"} {
          error "[$flop getName]/[[$gated getMTerm] getName] behind [$inst getName] is no scan flop clock"
        }
        lappend flops [list $flop {*}[centre $flop] [$root getName] $inst]
      }
      continue
    }
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] behind the $unit gate is no scan flop clock"
    }
    if {[kept_plain [$inst getName]]} {
      error "[$inst getName] is a synchronizer stage behind the $unit gate"
    }
    lappend flops [list $inst {*}[centre $inst] [$root getName]]
  }
  dict set unit_flops $unit $flops
}

# A register-level gate serves the first group that gets its flops, and a clone with the same GATE
# and SCE, on that group's unit clock, serves each other one.
# Gate names hold brackets, so they are looked up whole, never as patterns.
set register_gate_clocks {}
set register_gate_groups {}
proc register_gate_clock {gate g group_clock} {
  global register_gate_clocks register_gate_groups block
  set key [list [$gate getName] $g]
  if {[dict exists $register_gate_clocks $key]} {
    return [dict get $register_gate_clocks $key]
  }
  if {![dict exists $register_gate_groups [$gate getName]]} {
    set clone $gate
    [$clone findITerm CLK] disconnect
    [$clone findITerm CLK] connect $group_clock
    set net [[$clone findITerm GCLK] getNet]
  } else {
    set base [regsub {/u_cell$} [$gate getName] {}]
    lassign [centre $gate] x y
    set clone [new_cell sg13g2_slgcp_1 ${base}_group${g}/u_cell $x $y]
    [$clone findITerm CLK] connect $group_clock
    [$clone findITerm GATE] connect [[$gate findITerm GATE] getNet]
    [$clone findITerm SCE] connect [[$gate findITerm SCE] getNet]
    set net [odb::dbNet_create $block ${base}_group${g}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
  }
  dict set register_gate_clocks $key $net
  dict lappend register_gate_groups [$gate getName] $g
  return $net
}

# Each group's place, from a bisection of all scan flops, so that every unit's parts go to the
# groups whose places are nearest to them.
set all_flops [concat {*}[dict values $unit_flops]]
set group_points [lmap part [bisect $all_flops $group_count] {part_centre $part}]

set group_flops [lrepeat $group_count {}]
set group_indices {}
for {set g 0} {$g < $group_count} {incr g} { lappend group_indices $g }
foreach unit $units {
  set parts [bisect [dict get $unit_flops $unit] $group_count]
  set best_cost inf
  foreach order [permutations $group_indices] {
    set cost 0
    foreach part $parts g $order {
      if {![llength $part]} continue
      lassign [part_centre $part] x y
      set cost [expr {$cost + [llength $part] * [distance $x $y {*}[lindex $group_points $g]]}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_order $order
    }
  }

  # The unit gate serves the lowest group that gets flops of the unit, and a clone with the same
  # GATE and the group's SCE serves each other one. A group without flops of the unit gets no clone.
  set gate [$block findInst u_core/u_${unit}_gate/u_cell]
  set gate_pins {}
  foreach pin {CLK GATE} {
    dict set gate_pins $pin [[$gate findITerm $pin] getNet]
  }
  set line [format "unit %-16s" $unit]
  set gate_used 0
  foreach g $group_indices {
    set part [lindex $parts [lsearch -exact $best_order $g]]
    append line [format " group %d %4d" $g [llength $part]]
    if {![llength $part]} continue
    lassign [part_centre $part] x y
    if {!$gate_used} {
      set clone $gate
      $clone setLocation $x $y
      set clock [[$gate findITerm GCLK] getNet]
      set gate_used 1
    } else {
      set clone [new_cell sg13g2_slgcp_1 u_core/u_${unit}_group${g}_gate/u_cell $x $y]
      [$clone findITerm CLK] connect [dict get $gate_pins CLK]
      [$clone findITerm GATE] connect [dict get $gate_pins GATE]
      set clock [odb::dbNet_create $block u_core/${unit}_group${g}_clk]
      $clock setSigType CLOCK
      [$clone findITerm GCLK] connect $clock
    }
    [$clone findITerm SCE] connect [lindex $group_enables $g]
    foreach item $part {
      set pin [[lindex $item 0] findITerm CLK]
      $pin disconnect
      if {[llength $item] > 4} {
        $pin connect [register_gate_clock [lindex $item 4] $g $clock]
      } else {
        $pin connect $clock
      }
      lset group_flops $g end+1 $item
    }
  }
  puts $line
}
if {[dict size $register_gate_clocks]} {
  puts "register-level gates: [dict size $register_gate_groups] gates with [expr {[dict size $register_gate_clocks] - [dict size $register_gate_groups]}] clones for their groups"
}

# scan ports
proc scan_input {block index} {
  set net [[[$block findInst pad_link_data_$index] findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "pad_link_data_$index drives no net"
  }
  return $net
}

# The scan-out mux is the first mux2 behind the pad, through the buffers and inverter pairs that
# timing-driven placement may have put in.
proc scan_output {block index} {
  set net [[[$block findInst pad_out_data_$index] findITerm c2p] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2_* $master] && !$inverted} {
      return [$inst findITerm A1]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no scan-out mux found behind pad_out_data_$index"
}

# A lockup latch closes while the link-side clock is high, so that the core-side flop samples the
# value from before the same test_clk edge whatever skew the two roots' trees end up with.
set latch_count 0
proc lockup_latch {from to} {
  global latch_count block
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set latch [new_cell sg13g2_dllrq_1 u_core/scan_lockup_$latch_count $x $y]
  set tie [new_cell sg13g2_tiehi u_core/scan_lockup_${latch_count}_tie $x $y]
  set high [odb::dbNet_create $block u_core/scan_lockup_${latch_count}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $from Q]
  set net [output_net $latch Q]
  $latch setDoNotTouch 1
  incr latch_count
  return $net
}

# chains
set scan_tie_net [$block findNet scan_input_low]
set link_root [[[$block findInst u_core/u_link_receiver_gate/u_cell] findITerm CLK] getNet]
for {set g 0} {$g < $group_count} {incr g} {
  # Every chain starts with a share of the group's link-root flops and goes on with a compact part
  # of its core-root flops. A chain head on the link root keeps the lane-to-scan-input path inside
  # link_clk in func mode, and each chain changes root once, behind a lockup latch.
  set link_flops {}
  set core_flops {}
  foreach item [lindex $group_flops $g] {
    if {[lindex $item 3] eq [$link_root getName]} {
      lappend link_flops $item
    } else {
      lappend core_flops $item
    }
  }
  set parts [bisect $core_flops $chain_count]
  set link_parts [bisect $link_flops $chain_count]
  set ports {}
  for {set c 0} {$c < $chain_count} {incr c} {
    set index [expr {$chain_count * $g + $c}]
    set in_net [scan_input $block $index]
    set out_pin [scan_output $block $index]
    set pad [$block findInst pad_link_data_$index]
    lappend ports [list $in_net $out_pin [centre $pad] [centre [$out_pin getInst]]]
  }

  # core parts against the ports: each chain runs from its lane pad to its scan-out mux
  set best_cost inf
  set chain_indices [lrange $group_indices 0 $chain_count-1]
  foreach order [permutations $chain_indices] {
    set cost 0
    foreach part $parts c $order {
      set point [part_centre $part]
      lassign [lindex $ports $c] - - in_point out_point
      set cost [expr {$cost + [distance {*}$in_point {*}$point] + [distance {*}$point {*}$out_point]}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_order $order
    }
  }

  # The larger link shares go to the chains with the smaller core parts, so that lengths differ by
  # one flop at most.
  set by_size [lsort -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} \
    [lmap part $parts c $best_order {list $part $c}]]
  set link_by_size [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $link_parts]
  set link_of {}
  foreach entry $by_size link_part $link_by_size {
    dict set link_of [lindex $entry 1] $link_part
  }

  set line [format "group %d %4d flops, chains" $g [llength [lindex $group_flops $g]]]
  foreach part $parts c $best_order {
    lassign [lindex $ports $c] in_net out_pin in_point out_point
    set order [nearest_order [dict get $link_of $c] {*}$in_point]

    # The core part is ordered back from the scan-out mux, so that the chain ends next to it and the
    # last flop reaches its pad within the tester's output budget.
    set core_order [lreverse [nearest_order $part {*}$out_point]]
    # In the base of revision 2 the divider clocks about 0.9 ns ahead of the delayed unit trees, so
    # its flop ends the chain, where no later flop can miss hold on it.
    if {$power_recovery} {
      set divider {}
      set rest {}
      foreach item $core_order {
        if {[string match u_core/u_clock_divider/* [[lindex $item 0] getName]]} {
          lappend divider $item
        } else {
          lappend rest $item
        }
      }
      set core_order [concat $rest $divider]
    }
    set order [concat $order $core_order]

    set net $in_net
    set previous ""
    foreach item $order {
      set flop [lindex $item 0]
      if {$previous ne "" && [lindex $previous 3] ne [lindex $item 3]} {
        set net [lockup_latch [lindex $previous 0] $flop]
      }
      set pin [$flop findITerm SCD]
      $pin disconnect
      $pin connect $net
      set net [output_net $flop Q]
      set previous $item
    }
    $out_pin disconnect
    $out_pin connect $net
    append line [format " %d:%d" [expr {$chain_count * $g + $c}] [llength $order]]
  }
  puts $line
}

# The chains now drive every scan input, so the low tie of the swap goes, with the buffers that
# placement put behind it.
if {$scan_tie_net ne "NULL"} {
  set cells [list [[driver_of $scan_tie_net] getInst]]
  set nets {}
  set pending [list $scan_tie_net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is left on the low scan tie"
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  foreach inst $cells { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
}
global_connect
puts "scan chains: $group_count groups of $chain_count, [llength $all_flops] flops, $latch_count lockup latches"
