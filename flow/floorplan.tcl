# Floorplan: die, pad ring, macros and their blockages
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# core size from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isPad]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# The upright pairs along the north edge and the row of lying macros along the south edge can set
# the core instead, if the netlist is small.
set sram [[ord::get_db] findMaster $sram_master]
set macro_length [expr {double([$sram getWidth]) / $dbu}]
set macro_depth [expr {double([$sram getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_depth + $macro_channel}]
set core_side [expr {max($core_side, $north_pairs * $pair_width, $macro_length + $macro_depth + $logic_band_least)}]
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
# A new base of a released die keeps that die's core, ring and grid.
if {[info exists core_side_kept]} {
  puts [format "core side %.2f um from the netlist, %.2f um kept from the released base" $core_side $core_side_kept]
  set core_side $core_side_kept
}
puts [format "cells %.0f um2, macros %.0f um2, core side %.2f um" $cell_area $macro_area $core_side]

# pads of each side in order, with a spacer wherever a VDD or IOVDD pad would meet another pad
proc pad_instance {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { return $name }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] getName] }
  }
  error "no pad drives or reads port $name"
}

set spacer_master [[ord::get_db] findMaster $pad_spacer]
set side_pads {}
set longest_side 0.0
foreach side {north west south east} {
  set order {}
  set length 0.0
  set previous ""
  foreach name [set pads_$side] {
    set inst [$block findInst [pad_instance $name]]
    set master [[$inst getMaster] getName]
    if {$previous ne "" && ($master in $spaced_pads || $previous in $spaced_pads)} {
      set spacer [odb::dbInst_create $block $spacer_master pad_spacer_${side}_[llength $order]]
      lappend order [$spacer getName]
      set length [expr {$length + double([$spacer_master getWidth]) / $dbu}]
    }
    lappend order [$inst getName]
    set length [expr {$length + double([[$inst getMaster] getWidth]) / $dbu}]
    set previous $master
  }
  dict set side_pads $side $order
  set longest_side [expr {max($longest_side, $length)}]
}

# die around the pad ring
set pad_depth [expr {double([[[ord::get_db] findMaster sg13g2_Corner] getHeight]) / $dbu}]
set io_offset [expr {$sealring_offset + $bondpad_size}]
set margin [expr {$io_offset + $pad_depth + $pad_core_clearance}]
set die_side [expr {$core_side + 2 * $margin}]

# The longest side of the ring can set the die instead, with the core kept at its size in the middle.
set ring_side [expr {$longest_side + 2 * $pad_depth + 2 * $io_offset}]
set die_side [expr {max($die_side, $ring_side)}]
set margin [expr {ceil(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $io_offset
place_pads -row IO_NORTH [dict get $side_pads north]
place_pads -row IO_WEST [dict get $side_pads west]
place_pads -row IO_SOUTH [dict get $side_pads south]
place_pads -row IO_EAST [dict get $side_pads east]
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_WEST IO_SOUTH IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set bonded {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend bonded [$inst getName] }
}
place_bondpad -bond $bondpad_master $bonded -offset [list [expr {(80.0 - $bondpad_size) / 2}] [expr {-$bondpad_size}]]
remove_io_rows

# Signal ports sit on the bond pads' Metal5, since signals stay on Metal5 and below. Supply ports
# keep their TopMetal2 shapes.
set port_layer [[ord::get_db_tech] findLayer $signal_port_layer]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    set boxes {}
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set moved [odb::dbBPin_create $port]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

# macros
# Ten macros stand upright in five face-to-face pairs along the north edge, each channel opening south
# onto the logic band. R90 turns the pin edge east, MXR90 west, with the pins of both at the same
# height. The last two lie along the south edge, turned MX so that their pins face north.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {(input|output)_bank/u_page([01])_sram([012])/} $name -> bank page column]} {
    error "macro $name is in no page"
  }
  dict set macros $bank $page $column $inst
}

proc snap {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

proc keep_out {box} {
  global block dbu
  odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]
}

# Input pages take the three western pairs, near the link pads. Output pages take the two eastern
# pairs and the south row, near the coder and the output pads.
set pairs {}
foreach column {0 1 2} {
  lappend pairs [list [dict get $macros input 0 $column] [dict get $macros input 1 $column]]
}
foreach column {0 1} {
  lappend pairs [list [dict get $macros output 0 $column] [dict get $macros output 1 $column]]
}

set tier_x [snap [expr {$core_x0 + ($core_x1 - $core_x0 - [llength $pairs] * $pair_width) / 2}] 0.005]
set tier_y [snap [expr {$core_y1 - $macro_length - $core_y0}] $row_height]
set tier_y [expr {$core_y0 + $tier_y}]
set channel_centers {}
set mouths {}
foreach pair $pairs {
  lassign $pair left right
  set x [expr {$tier_x + [llength $channel_centers] * $pair_width}]
  place_macro -macro_name [$left getName] -location [list $x $tier_y] -orientation R90
  place_macro -macro_name [$right getName] -location [list [expr {$x + $macro_depth + $macro_channel}] $tier_y] \
    -orientation MXR90
  foreach inst $pair { $inst setPlacementStatus FIRM }
  lappend channel_centers [expr {$x + $macro_depth + $macro_channel / 2}]

  # halos beside the pins
  set channel_x0 [expr {$x + $macro_depth + $macro_halo}]
  set channel_x1 [expr {$x + $macro_depth + $macro_channel - $macro_halo}]
  set y0 [expr {$tier_y - $macro_halo}]
  keep_out [list [expr {max($x - $macro_halo, $core_x0)}] $y0 $channel_x0 $core_y1]
  keep_out [list $channel_x1 $y0 [expr {min($x + $pair_width + $macro_halo, $core_x1)}] $core_y1]

  lappend mouths [list $channel_x0 [expr {$tier_y - $channel_mouth_depth}] $channel_x1 \
    [expr {$tier_y + $channel_mouth_inside}]]
}

# The south row is pushed east, so that the lanes from the west end of the south edge pass it.
# place_macro moves a macro by up to a track to align its pins, so each keeps a site clear of the edge.
set row_x1 [snap [expr {$core_x1 - $macro_length - $site_width}] $site_width]
set row_x [snap [expr {$row_x1 - $macro_length - $south_row_gap}] $site_width]
foreach inst [list [dict get $macros output 0 2] [dict get $macros output 1 2]] x [list $row_x $row_x1] {
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MX
  $inst setPlacementStatus FIRM
}
keep_out [list [expr {$row_x - $macro_halo}] $core_y0 $core_x1 [expr {$core_y0 + $macro_depth + $macro_halo}]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo


foreach mouth $mouths {
  set blockage [keep_out $mouth]
  $blockage setSoft
}
puts "channel centres [lmap x $channel_centers { format %.3f $x }]"

check_macros

puts [format "die %.2f um square, core %.2f um square, utilization %.1f%%" \
  $die_side $core_side [expr {100.0 * ($cell_area + $macro_area) / $core_side / $core_side}]]
write_db $layout_dir/1_floorplan.odb
