# Floorplan and layer targets of zsr_chip, held against a floorplan or placed DEF
#
# openroad -exit -no_init scripts/check_floorplan.tcl with the environment:
#   CHECK_DEF    the placed DEF to check
#   CHECK_CHAINS 1 to require the scan chains, 0 while they are not stitched
#   CHECK_SPARES a file that names the unused spare flops one a line, unset or empty without spares
# Prints one line per check and exits 1 on any failure.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set want_chains $::env(CHECK_CHAINS)
set block [ord::get_db_block]
set micron [$block getDefUnits]
set failures 0

# Items listed in signoff/pending as floorplan_NAME are known misses: printed, not counted.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(floorplan_\w+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $stream
}

proc report {name ok text} {
  global failures pending
  if {$ok} {
    puts [format "PASS %-22s %s" $name $text]
  } elseif {"floorplan_$name" in $pending} {
    puts [format "OPEN %-22s %s (listed in signoff/pending)" $name $text]
  } else {
    puts [format "FAIL %-22s %s" $name $text]
    incr failures
  }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# die and core
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
report die_square [expr {abs($die_width - $die_height) < 1.0}] [format "%.1f x %.1f um" $die_width $die_height]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# The core starts at 50%, and repair and the tree may add up to 12 points.
report utilization [expr {$utilization >= 0.49 && $utilization <= 0.62}] [format "%.3f placed, allowed 0.49 to 0.62" $utilization]

# macros
report macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAM macros"

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
# The side of a macro that carries its signal pins, in the placed orientation.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set mean_x [expr {$sum_x / $count}]
  set mean_y [expr {$sum_y / $count}]
  set distances [list west [expr {$mean_x - [$box xMin]}] east [expr {[$box xMax] - $mean_x}] \
    south [expr {$mean_y - [$box yMin]}] north [expr {[$box yMax] - $mean_y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Ten upright macros in five face-to-face pairs along the north edge, input pages on the three western
# pairs, and two lying macros of the output pages along the south edge with their pins facing north.
set upright {}
set lying {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box getDY] > [$box getDX]} {
    lappend upright $inst
  } else {
    lappend lying $inst
  }
}
report macro_tiers [expr {[llength $upright] == 10 && [llength $lying] == 2}] \
  "[llength $upright] upright, [llength $lying] lying"

set upright [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $upright]
set pair_index 0
set tier_bottom 1e12
foreach {left right} $upright {
  if {$right eq ""} break
  set banks {}
  foreach inst [list $left $right] {
    set box [$inst getBBox]
    set tier_bottom [expr {min($tier_bottom, [um [$box yMin]])}]
    report north_edge [expr {$core_y1 - [um [$box yMax]] <= 10.0}] \
      [format "%s top %.1f um below the core edge" [$inst getName] [expr {$core_y1 - [um [$box yMax]]}]]
    lappend banks [expr {[string match *input_bank* [$inst getName]] ? "input" : "output"}]
  }
  set left_side [pin_side $left]
  set right_side [pin_side $right]
  set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  set label [expr {[lindex $banks 0] eq [lindex $banks 1] ? [lindex $banks 0] : "mixed"}]
  report "${label}_face_to_face" [expr {$left_side eq "east" && $right_side eq "west"}] \
    "pair $pair_index: [$left getName] pins $left_side, [$right getName] pins $right_side"
  report "${label}_channel" [expr {$channel >= 80.0 && $channel <= 110.0}] \
    [format "pair %d: %.1f um between pin edges, planned 90" $pair_index $channel]
  set planned [expr {$pair_index < 3 ? "input" : "output"}]
  report pair_bank [expr {$label eq $planned}] "pair $pair_index holds $label pages, planned $planned"
  incr pair_index
}

set row_top 0.0
set row_west 1e12
foreach inst $lying {
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [um [$box yMax]])}]
  set row_west [expr {min($row_west, [um [$box xMin]])}]
  report south_row [expr {[um [$box yMin]] - $core_y0 <= 10.0 && [string match *output_bank* [$inst getName]]}] \
    [format "%s bottom %.1f um above the core edge" [$inst getName] [expr {[um [$box yMin]] - $core_y0}]]
  report south_pins_north [expr {[pin_side $inst] eq "north"}] "[$inst getName] pins [pin_side $inst]"
}
# The lanes from the west end of the south edge pass west of the row.
report south_lane [expr {$row_west - $core_x0 >= 50.0}] [format "%.1f um between the core's west edge and the south row" [expr {$row_west - $core_x0}]]
report logic_band [expr {$tier_bottom - $row_top >= 500.0}] \
  [format "channel mouths at %.1f um, %.1f um above the south row" $tier_bottom [expr {$tier_bottom - $row_top}]]

# halos: no standard cell within 20 um of a macro
set halo [expr {20.0 * $micron}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] inside the halo of [$macro getName]"
      }
      break
    }
  }
}
report halos [expr {$intruders == 0}] "$intruders standard cells inside a 20 um macro halo"

# pads by side
set sides {
  north {core_clk test_clk rst_n test_mode scan_en vdd_north_0 vdd_north_1 vss_north_0 vss_north_1 iovdd_north iovss_north}
  west {link_clk link_frame link_data_0 link_data_1 link_data_2 link_data_3 link_data_4 link_data_5 link_data_6 link_data_7
        link_data_8 link_data_9 link_data_10 link_data_11 link_data_12 link_data_13 link_data_14 link_data_15
        vdd_west_0 vss_west_0 iovdd_west iovss_west}
  south {link_data_16 link_data_17 link_data_18 link_data_19 link_data_20 link_data_21 link_data_22 link_data_23 link_hold
         vdd_south_0 vdd_south_1 vss_south_0 vss_south_1 iovdd_south iovss_south}
  east {out_clk out_valid out_data_0 out_data_1 out_data_2 out_data_3 out_data_4 out_data_5 out_data_6 out_data_7
        out_data_8 out_data_9 out_data_10 out_data_11 out_data_12 out_data_13 out_data_14 out_data_15 host_ready
        vdd_east_0 vss_east_0 iovdd_east iovss_east}
}
set pad_count 0
foreach {side names} $sides {
  foreach name $names {
    set inst [$block findInst pad_$name]
    if {$inst eq "NULL"} {
      report pad_side 0 "pad_$name missing"
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set distances [dict create west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {$nearest ne $side} {
      report pad_side 0 "pad_$name on the $nearest side, planned $side"
    }
  }
}
set pad_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    incr pad_total
  }
}
report pad_count [expr {$pad_count == 71 && $pad_total == 71}] "$pad_total pad cells, $pad_count on their planned sides"

# VDD and IOVDD pads kept a spacer's width from every other pad
set spacer_width [um [[[ord::get_db] findMaster $pad_spacer] getWidth]]
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    lappend pad_boxes [list [$inst getName] $master [$inst getBBox]]
  }
}
set crowded 0
foreach first $pad_boxes {
  lassign $first name master box
  if {$master ni $spaced_pads} continue
  foreach second $pad_boxes {
    lassign $second other - other_box
    if {$other eq $name} continue
    set dx [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set dy [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    set gap [um [expr {max($dx, $dy)}]]
    if {$gap < $spacer_width - 1e-6} {
      incr crowded
      puts [format "     %s %.3f um from %s" $name $gap $other]
    }
  }
}
report supply_pads_apart [expr {$crowded == 0}] \
  "$crowded places where a VDD or IOVDD pad comes closer than $spacer_width um to another pad"

# link_hold at the west end of the south side
set hold_x [[[$block findInst pad_link_hold] getBBox] xMin]
set westmost 1
foreach name [dict get $sides south] {
  set inst [$block findInst pad_$name]
  if {$inst ne "NULL" && [[$inst getBBox] xMin] < $hold_x} {
    set westmost 0
  }
}
report link_hold_west_end $westmost "link_hold is the westernmost pad of the south side"

# routing layers of the flow
report signal_layers [expr {$signal_layers eq "Metal2-Metal5"}] "signals on $signal_layers"
report clock_layers [expr {$clock_layers eq "Metal2-Metal5"}] "clocks on $clock_layers"
# Routed signal wires are read from the DEF's NETS section, where a wire names its layer.
set above {}
set stream [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    regexp {^\s*-\s+(\S+)} $line -> net
    if {[regexp {\m(TopMetal1|TopMetal2)\M} $line] && $net ni $above} {
      lappend above $net
    }
  }
}
close $stream
report signal_top_layer [expr {[llength $above] == 0}] "[llength $above] signal nets with wires above Metal5 [lrange $above 0 4]"

# scan chains
# Each out_data[n] is traced back through its scan-out mux, the chain's flops and lockup latches to
# the link_data pad that feeds it, looking through buffers and inverter pairs.
proc chain_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst $inverted]
    }
  }
  return {NULL 0}
}

# A scan flop is on a chain unless its SCD and SCE are both tied or undriven and its Q reaches no
# SCD, all seen through buffers and inverters.
proc tied {inst pin} {
  set driver [lindex [chain_source [[$inst findITerm $pin] getNet]] 0]
  expr {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]}
}

proc on_chain {inst} {
  if {![tied $inst SCD] || ![tied $inst SCE]} {
    return 1
  }
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      set reader [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$reader getMaster] getName]]} continue
      foreach output [$reader getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return 0
}

if {$want_chains} {
  # Unused spare flops stay off the chains and out of the count.
  set spares {}
  set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
  if {$spare_list ne ""} {
    set stream [open $spare_list]
    foreach line [split [read $stream] \n] {
      if {[string trim $line] ne ""} {
        dict set spares [string trim $line] 1
      }
    }
    close $stream
  }
  set scan_flops 0
  set unused {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[on_chain $inst]} {
      incr scan_flops
    } elseif {[dict exists $spares $name]} {
      dict set unused $name 1
    } else {
      report spare_list 0 "$name is on no scan chain and left out of the spare list"
      incr scan_flops
    }
  }
  set on_chains {}
  set lengths {}
  for {set n 0} {$n < 16} {incr n} {
    set fault ""
    lassign [chain_source [[[$block findInst pad_out_data_$n] findITerm c2p] getNet]] mux inverted
    if {$mux eq "NULL" || $inverted || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
      report scan_chain_$n 0 "out_data\[$n\] is not driven by a scan-out mux"
      continue
    }
    set net [[$mux findITerm A1] getNet]
    set length 0
    while {$fault eq ""} {
      lassign [chain_source $net] inst inverted
      if {$inst eq "NULL"} {
        set fault "ends on an undriven net"
        break
      }
      set master [[$inst getMaster] getName]
      if {$inverted} {
        set fault "is inverted ahead of [$inst getName]"
      } elseif {[string match sg13g2_sdf* $master]} {
        if {[dict exists $on_chains [$inst getName]]} {
          set fault "meets [$inst getName] a second time"
        }
        dict set on_chains [$inst getName] $n
        incr length
        set net [[$inst findITerm SCD] getNet]
      } elseif {[string match sg13g2_dl* $master]} {
        set net [[$inst findITerm D] getNet]
      } elseif {$master eq "sg13g2_IOPadIn"} {
        if {[$inst getName] ne "pad_link_data_$n"} {
          set fault "starts at [$inst getName], not pad_link_data_$n"
        }
        break
      } else {
        set fault "reaches [$inst getName] ($master)"
      }
    }
    if {$fault eq "" && $length == 0} {
      set fault "holds no flop"
    }
    if {$fault ne ""} {
      report scan_chain_$n 0 "chain to out_data\[$n\] $fault"
    }
    lappend lengths $length
  }
  foreach name [dict keys $spares] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      report spare_list 0 "$name is listed, but not in the layout"
    } elseif {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      report spare_list 0 "$name is listed, but a [[$inst getMaster] getName] and no scan flop"
    } elseif {[dict exists $on_chains $name]} {
      report spare_list 0 "$name is listed, but on the chain to out_data\[[dict get $on_chains $name]\], counted twice"
    } elseif {![dict exists $unused $name]} {
      report spare_list 0 "$name is listed, but its scan pins are not tied off, counted twice"
    }
  }

  set stitched [dict size $on_chains]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set spare_note [expr {$spare_list eq "" ? "" : ", [dict size $unused] unused spare flops off them"}]
  report scan_chains [expr {[llength $lengths] == 16 && $stitched == $scan_flops && $scan_flops > 0}] \
    "[llength $lengths] chains from link_data\[n\] to out_data\[n\], $stitched of $scan_flops scan flops, $shortest to $longest long$spare_note"
} else {
  puts "SKIP scan_chains            not stitched at this stage"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
