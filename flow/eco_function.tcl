# Threshold rule ECO on the released layout: the changes of the edit list, the new cells in free sites
# beside the cells they feed, and an incremental route of the nets whose pins changed
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

define_corners slow fast
read_db $::env(ZSR_ECO_START)
read_corner_libraries
set ::clock_tree_built 1
read_flow_constraints
source $rc_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
report_stage_timing "release layout"

set block [ord::get_db_block]
set before [instance_states]
set nets_before [net_states]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc reconnect {inst pin net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Metal1 and Metal2 wiring over the rows, as spans {x_low x_high} by row. A new cell goes where its
# pins are clear of it, so that the router reaches them without moving the wires of other nets.
proc row_wiring {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
  set low_layers {Metal1 Metal2}
  set spans {}
  set item [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $item begin $wire
    while {[$item next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {[[$via getBottomLayer] getName] ni $low_layers} continue
      } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
        continue
      }
      for {set row [expr {[$shape yMin] / $row_height}]} {$row * $row_height < [$shape yMax]} {incr row} {
        dict lappend spans [expr {$row * $row_height}] [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  return $spans
}

# The place nearest to a point, in a run of fillers, for a cell of the given width whose span is clear
# of wiring by a margin. It comes back as the row's y, its orientation, the cell's x and the fillers
# that the cell covers.
proc free_site {x y width wiring} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set margin $site_width
  set reach [expr {60 * $site_width}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {abs([$box yMin] - $y) > 10 * [$box getDY] || abs([$box xMin] - $x) > $reach} continue
    dict lappend rows "[$box yMin] [$inst getOrient]" [list [$box xMin] [$box xMax] $inst]
  }
  set best {}
  dict for {row fillers} $rows {
    lassign $row row_y orient
    set wires {}
    if {[dict exists $wiring $row_y]} {
      foreach span [dict get $wiring $row_y] {
        if {[lindex $span 1] > $x - $reach - $margin && [lindex $span 0] < $x + $reach + $margin} { lappend wires $span }
      }
    }
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
        lappend runs $run
        set run {}
      }
      lappend run $filler
    }
    lappend runs $run
    foreach run $runs {
      set low [lindex $run 0 0]
      set high [lindex $run end 1]
      for {set place $low} {$place + $width <= $high} {incr place $site_width} {
        set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
        if {[llength $best] && $distance >= [lindex $best 0]} continue
        set clear 1
        foreach span $wires {
          if {[lindex $span 1] > $place - $margin && [lindex $span 0] < $place + $width + $margin} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set covered [lmap filler $run {
          if {[lindex $filler 1] <= $place || [lindex $filler 0] >= $place + $width} continue
          lindex $filler 2
        }]
        set best [list $distance $row_y $orient $place $covered]
      }
    }
  }
  if {![llength $best]} { error "no free site clear of wiring within reach of ($x, $y)" }
  lrange $best 1 end
}

proc place_beside {inst neighbour wiring} {
  set box [$neighbour getBBox]
  set width [[$inst getMaster] getWidth]
  lassign [free_site [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width $wiring] row_y orient place covered
  foreach filler $covered { odb::dbInst_destroy $filler }
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
  return [llength $covered]
}

# changes
set wiring [row_wiring]
set edits [open $layout_dir/threshold_edits.tsv]
set added 0
set fillers_taken 0
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    or {
      # An OR of the pair's two nets feeds both pins of the pair.
      lassign $fields kind name master counter_net threshold_net load counter_pin threshold_pin
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      reconnect $cell A [find_net $counter_net]
      reconnect $cell B [find_net $threshold_net]
      reconnect $cell X $net
      set load [find_inst $load]
      reconnect $load $counter_pin $net
      reconnect $load $threshold_pin $net
      incr fillers_taken [place_beside $cell $load $wiring]
      incr added
    }
    storage {
      # The register keeps its place and scan position, and holds the inverted value. The inverter
      # that drove its D now drives the register's loads.
      lassign $fields kind name inverter_name q_name
      set register [find_inst $name]
      set inverter [find_inst $inverter_name]
      set q_net [find_net $q_name]
      set next_net [[$inverter findITerm A] getNet]
      # The net between the inverter and D carries the stored value from Q now.
      set stored [[$register findITerm D] getNet]
      set scan_loads [lmap iterm [$q_net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        set iterm
      }]
      reconnect $register D $next_net
      reconnect $inverter Y $q_net
      reconnect $inverter A $stored
      reconnect $register Q $stored
      foreach iterm $scan_loads { reconnect [$iterm getInst] SCD $stored }
    }
    default { error "unknown change: $line" }
  }
}
close $edits
global_connect
puts "edits: $added cells added, $fillers_taken fillers taken out for them"

# Only the new cells are free to move while the placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set moved [lmap name [dict keys [changed_instances $before]] {
  if {![dict exists $before $name]} continue
  set name
}]
puts "start cells moved or resized: [llength $moved] $moved"
write_db $layout_dir/1_edit.odb

# route
# The router moves wires of unchanged nets to make way for the new ones. So, while the changed nets
# are routed, every other signal net is held: its wire is set aside and its shapes stand in as
# special wires, which the router leaves where they are.
proc hold_net {net} {
  set wire [$net getWire]
  set shapes [odb::dbSWire_create $net ROUTED]
  set item [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $shapes $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $shapes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach shapes [$net getSWires] { odb::dbSWire_destroy $shapes }
  $net clearSpecial
  $wire attach $net
}

set changed [changed_instances $before]
set touched [destroy_changed_wires $nets_before $changed]
puts "[dict size $changed] cells new, resized or moved, wires of $touched nets taken up"
global_route -end_incremental
filler_placement $fill_cells
global_connect

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend held $net [hold_net $net]
}
puts "[expr {[llength $held] / 2}] nets held"
detailed_route -output_drc $layout_dir/2_route_drc.rpt
foreach {net wire} $held { release_net $net $wire }
check_route_clean $layout_dir/2_route_drc.rpt
if {[check_antennas -report_file $layout_dir/2_route_antenna.rpt]} {
  error "antenna violations after the ECO route, see $layout_dir/2_route_antenna.rpt"
}
check_placement -verbose
check_supplies
extract_parasitics -for_timing
report_stage_timing "after the ECO route"
write_db $layout_dir/2_route.odb
