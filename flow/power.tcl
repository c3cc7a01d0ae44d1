# Power grid: Metal1 rails, Metal5 over the macros, TopMetal1 and TopMetal2 straps, core ring and pad straps
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $layout_dir/1_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Beside each other for more than 50 um, TopMetal2 lines wider than 5 um need 5 um between them.

# TopMetal1 straps in pairs, with a pair centred on every SRAM channel
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core_x0 [[$block getCoreArea] xMin]
set channel_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "R90"} {
    lappend channel_centers [expr {[[$inst getBBox] xMax] + round($macro_channel * $dbu / 2)}]
  }
}
set pair_middle [expr {$top1_strap_width + $top1_strap_spacing / 2.0}]
set top1_strap_offset [expr {fmod(double([lindex $channel_centers 0] - $core_x0) / $dbu - $pair_middle, $top1_strap_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width -spacing $top1_strap_spacing \
  -pitch $top1_strap_pitch -offset $top1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width -spacing $top2_strap_spacing \
  -pitch $top2_strap_pitch -offset $top2_strap_offset -extend_to_core_ring
# A full-width via stack from each rail to TopMetal1 would block 5 um of vertical tracks on Metal2 to
# Metal5, right where the SRAM channels carry the most wires, so the stacks are kept narrow.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids
# Turned upright, the macro has its Metal4 supply bars lying across it, VDD and VSS in turn. Each half
# repeats them every 11.24 um, but the halves are 2.41 um out of step and four irregular pairs lie
# between them, so each group of bars gets straps of its own, one on every bar.
define_pdn_grid -macro -cells $sram_master -orient {R90 MXR90} -name sram_upright_grid -voltage_domains CORE \
  -halo $macro_halo
foreach group $macro_strap_groups {
  lassign $group offset pitch spacing sets first
  add_pdn_stripe -grid sram_upright_grid -layer Metal5 -width $macro_strap_width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $sets -starts_with $first
}
add_pdn_connect -grid sram_upright_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright_grid -layers {Metal5 TopMetal1}

# A lying macro has its bars upright, so Metal5 straps across it reach every bar. The two lie close
# together, and a grid's halo would cut the other's straps short of its edge bars.
define_pdn_grid -macro -cells $sram_master -orient {MX R0} -name sram_lying_grid -voltage_domains CORE \
  -halo $lying_grid_halo
add_pdn_stripe -grid sram_lying_grid -layer Metal5 -width $macro_strap_width -spacing $lying_strap_spacing \
  -pitch $lying_strap_pitch -offset $lying_strap_offset
add_pdn_connect -grid sram_lying_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_lying_grid -layers {Metal5 TopMetal1}

pdngen

# pad straps
# pdngen joins the ring only to the pad ring's own supply bands, and only on the west and east sides.
# Each core supply pad therefore gets a strap from its core-side pin straight to the ring side facing it.
set die [$block getDieArea]
set clearance [expr {round($pad_strap_spacing * $dbu)}]

proc span {box axis} {
  if {$axis eq "x"} {
    return [list [$box xMin] [$box xMax]]
  }
  return [list [$box yMin] [$box yMax]]
}

# TopVia2 arrays with the cuts, pitch and enclosure that pdngen draws for the kit's viagen67 rule
proc add_via_array {swire x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set cut [expr {round(0.9 * $dbu)}]
  set pitch [expr {round(1.96 * $dbu)}]
  set enclosure [expr {round(0.65 * $dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
  set name "pad_strap_via_${columns}_${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

foreach net_name {VDD VSS} {
  set pad_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  set net [$block findNet $net_name]

  # side of the die, and the axis from the pad to the core
  set box [$inst getBBox]
  set gaps [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set axis [expr {$side in {west east} ? "x" : "y"}]
  set across [expr {$axis eq "x" ? "y" : "x"}]
  set inward [expr {$side in {west south} ? 1 : -1}]

  # ring side facing the pad
  set ring NULL
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
      lassign [span $shape $axis] lo hi
      lassign [span $shape $across] across_lo across_hi
      if {$across_hi - $across_lo < $hi - $lo} continue
      set depth [expr {$inward * ($lo + $hi)}]
      if {$ring eq "NULL" || $depth < $ring_depth} {
        set ring $shape
        set ring_depth $depth
      }
    }
  }
  set ring_layer [[$ring getTechLayer] getName]

  # A VDD pad's band lies outside its VSS band, so its strap leaves from the pad's TopMetal2 pin. A VSS
  # strap crosses the VDD ring on the layer that this side of the ring is not on.
  if {$net_name eq "VDD"} {
    set pin_layer TopMetal2
    set layer TopMetal2
  } else {
    set pin_layer TopMetal1
    set layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  }

  # pin nearest the core
  set pin NULL
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $pin_layer} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lassign [span $rect $axis] lo hi
        set depth [expr {$inward * ($lo + $hi)}]
        if {$pin eq "NULL" || $depth > $pin_depth} {
          set pin $rect
          set pin_depth $depth
        }
      }
    }
  }

  # The strap runs from the pin's outer edge across the whole ring side, as wide as the pin allows
  # once other wires on its layer are kept the clearance away. A strap of pdngen's own that already runs
  # from this pin to the ring serves instead.
  lassign [span $pin $axis] pin_lo pin_hi
  lassign [span $ring $axis] ring_lo ring_hi
  lassign [span $pin $across] pin_start pin_end
  set strap_lo [expr {min($pin_lo, $ring_lo)}]
  set strap_hi [expr {max($pin_hi, $ring_hi)}]
  set free [list [list $pin_start $pin_end]]
  set existing 0
  foreach other {VDD VSS} {
    foreach swire [[$block findNet $other] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || $shape eq $ring || [[$shape getTechLayer] getName] ne $layer} continue
        lassign [span $shape $axis] lo hi
        if {$lo >= $strap_hi + $clearance || $hi <= $strap_lo - $clearance} continue
        set full_length [expr {$lo <= $strap_lo && $hi >= $strap_hi}]
        lassign [span $shape $across] lo hi
        if {$other eq $net_name && $full_length && $lo >= $pin_start && $hi <= $pin_end} {
          set existing [expr {max($existing, $hi - $lo)}]
        }
        set kept {}
        foreach interval $free {
          lassign $interval start end
          if {$lo - $clearance > $start} {
            lappend kept [list $start [expr {min($end, $lo - $clearance)}]]
          }
          if {$hi + $clearance < $end} {
            lappend kept [list [expr {max($start, $hi + $clearance)}] $end]
          }
        }
        set free $kept
      }
    }
  }
  if {$existing} {
    set width [expr {double($existing) / $dbu}]
    puts [format "pad strap %s %s %s on %s, %.2f um wide, drawn by pdngen" [$inst getName] $net_name $side \
      $layer $width]
    continue
  }
  set start 0
  set end 0
  foreach interval $free {
    if {[lindex $interval 1] - [lindex $interval 0] > $end - $start} {
      lassign $interval start end
    }
  }
  set width [expr {double($end - $start) / $dbu}]
  if {$width < $pad_strap_min_width} {
    error [format "pad %s has room for a strap of %.2f um only" [$inst getName] $width]
  }

  # Top metal wider than 30 um needs slits (Slt.c), so a wider strap is narrowed about its middle.
  if {$width > $pad_strap_max_width} {
    set middle [expr {($start + $end) / 2}]
    set half [expr {round($pad_strap_max_width * $dbu / 2)}]
    set start [expr {$middle - $half}]
    set end [expr {$middle + $half}]
    set width [expr {double($end - $start) / $dbu}]
  }
  if {$axis eq "x"} {
    set strap [list $strap_lo $start $strap_hi $end]
  } else {
    set strap [list $start $strap_lo $end $strap_hi]
  }
  odb::dbSBox_create $pad_wire($net_name) [$tech findLayer $layer] {*}$strap STRIPE

  # vias where the strap meets the pin or the ring on the other top layer
  lassign $strap x0 y0 x1 y1
  foreach target [list $pin $ring] target_layer [list $pin_layer $ring_layer] {
    if {$target_layer eq $layer} continue
    add_via_array $pad_wire($net_name) [expr {max($x0, [$target xMin])}] [expr {max($y0, [$target yMin])}] \
      [expr {min($x1, [$target xMax])}] [expr {min($y1, [$target yMax])}]
  }
  puts [format "pad strap %s %s %s on %s, %.2f um wide" [$inst getName] $net_name $side $layer $width]
}

# a strap pair over every channel
foreach center $channel_centers {
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {abs(([$shape xMin] + [$shape xMax]) / 2 - $center) < $macro_channel * $dbu / 2 - $macro_halo * $dbu} {
          lappend found $net_name
          break
        }
      }
    }
  }
  if {[lsort -unique $found] ne {VDD VSS}} {
    error [format "channel at x %.2f um has TopMetal1 straps of %s only" [expr {double($center) / $dbu}] $found]
  }
}

# supply checks
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Each Metal4 supply bar of every SRAM needs vias of its own up to the Metal5 straps.
set unjoined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [[$iterm getNet] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} continue
        if {[[[$shape getBlockVia] getBottomLayer] getName] ne "Metal4"} continue
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        if {[$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set bar [odb::Rect]
        $bar init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $bar
        set joined 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$bar xMax] && $x1 > [$bar xMin] && $y0 < [$bar yMax] && $y1 > [$bar yMin]} {
            set joined 1
            break
          }
        }
        if {!$joined} {
          incr unjoined
          puts [format "unjoined %s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$iterm getMTerm] getName] \
            [expr {double([$bar xMin]) / $dbu}] [expr {double([$bar yMin]) / $dbu}] \
            [expr {double([$bar xMax]) / $dbu}] [expr {double([$bar yMax]) / $dbu}]]
        }
      }
    }
  }
}
if {$unjoined} {
  error "$unjoined SRAM supply bars have no via to Metal5"
}
write_db $layout_dir/2_power.odb
