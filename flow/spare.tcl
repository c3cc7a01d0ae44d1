# Spare cell clusters over the registers, sourced after global placement and the scan stitch, and
# the revision tie cells' partners

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reach [expr {round($spare_reach * $unit)}]

# registers and their clock nets
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(sdf|df)} $master]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "register [$inst getName] has no clock"
  }
  # A register behind a register-level gate counts on its group gate's clock, since spare flops
  # hang on the group gates' leaves only.
  set driver [$clock getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_gate_master} {
    set upper [[[$driver getInst] findITerm CLK] getNet]
    set upper_driver [$upper getFirstOutput]
    if {$upper_driver ne "NULL" && [[[$upper_driver getInst] getMaster] getName] eq $clock_gate_master} {
      set clock $upper
    }
  }
  # In the base of revision 2 a spare flop takes no ungated clock, so the synchronizers' root net is
  # no candidate.
  set clock_name [$clock getName]
  if {$power_recovery && ($driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $clock_gate_master)} {
    set clock_name ""
  }
  lassign [centre $inst] x y
  lappend registers [list [$inst getName] $x $y $clock_name]
}
set registers [lsort -index 0 $registers]

# places that take no cell: macros with their halo, and the space outside the core
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $unit)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc spare_free {x y} {
  global core blocked
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

proc manhattan {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Clusters stand on points of a fine lattice, each where it serves the most registers that still
# lack two clusters within reach, until every register has two. The reach is taken short by the
# cluster's own span and its cells' moves to legal sites, since every cell must be within reach.
set origin_x [$core xMin]
set origin_y [$core yMin]
set step [expr {round($spare_lattice * $unit)}]
set limit [expr {round(($spare_reach - $spare_span) * $unit)}]
set need {}
foreach register $registers {
  lassign $register name x y
  dict set need $name [list 2 $x $y]
}
set sites {}
while {[dict size $need]} {
  set counts {}
  dict for {name item} $need {
    lassign $item missing x y
    set x0 [expr {(($x - $limit - $origin_x) / $step) * $step + $origin_x}]
    set y0 [expr {(($y - $limit - $origin_y) / $step) * $step + $origin_y}]
    for {set cx $x0} {$cx <= $x + $limit} {incr cx $step} {
      for {set cy $y0} {$cy <= $y + $limit} {incr cy $step} {
        if {[manhattan $x $y $cx $cy] <= $limit} { dict incr counts "$cx $cy" }
      }
    }
  }
  set best {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    if {$best ne {} && [dict get $counts $key] <= [lindex $best 0]} continue
    if {![spare_free {*}$key]} continue
    set best [list [dict get $counts $key] {*}$key]
  }
  if {$best eq {}} {
    error "no free place for a spare cluster near [lindex [dict keys $need] 0]"
  }
  lassign $best served bx by
  lappend sites [list $bx $by]
  foreach name [dict keys $need] {
    lassign [dict get $need $name] missing x y
    if {[manhattan $x $y $bx $by] > $limit} continue
    if {$missing > 1} {
      dict set need $name [list [expr {$missing - 1}] $x $y]
    } else {
      dict unset need $name
    }
  }
}
puts "spare lattice: [llength $sites] clusters"

# A spare flop is a sink of the clock that most of the registers around its cluster take, and the
# second flop of the next one. With leaves of seven sinks at most, a metal change can still move a
# flop to any leaf within reach.
proc local_clocks {x y} {
  global registers
  set nearest {}
  foreach register $registers {
    lassign $register name rx ry clock
    if {$clock eq ""} continue
    lappend nearest [list [manhattan $x $y $rx $ry] $clock]
  }
  set counts {}
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 15] {
    dict incr counts [lindex $item 1]
  }
  set ranked {}
  dict for {clock count} $counts { lappend ranked [list $count $clock] }
  lmap item [lsort -integer -decreasing -index 0 [lsort -index 1 $ranked]] { lindex $item 1 }
}

# Ties feed at most the fanout limit, so each cluster has as many low ties as its inputs need.
proc tie_pin {cluster value x y} {
  global tie_nets tie_loads spare_fanout spare_list held_nets
  set key "$cluster $value"
  if {![dict exists $tie_loads $key] || [dict get $tie_loads $key] >= $spare_fanout} {
    set index [expr {[dict exists $tie_nets $key] ? [llength [dict get $tie_nets $key]] : 0}]
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name [format "spare_%s_%s_%d" $cluster [expr {$value ? "tiehi" : "tielo"}] $index]
    set tie [new_cell $master $name $x $y]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$tie findITerm $pin] connect $net
    lappend held_nets $net
    dict lappend tie_nets $key $net
    dict set tie_loads $key 0
    lappend spare_list [list $name $master $cluster $x $y]
  }
  dict incr tie_loads $key
  lindex [dict get $tie_nets $key] end
}

set cluster_width [expr {round($spare_cluster_width * $unit)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_nets {}
set tie_loads {}
set held_nets {}
set spare_list {}
set cluster_index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lassign $site x y
  set cluster [format "c%02d" $cluster_index]
  incr cluster_index
  set clocks [local_clocks $x $y]
  # the cells in a block of rows around the point
  set offset 0
  set row 0
  foreach cell $spare_cluster {
    lassign $cell master role
    set name spare_${cluster}_$role
    set width [[master_of $master] getWidth]
    if {$offset + $width > $cluster_width} {
      set offset 0
      incr row
    }
    set inst [new_cell $master $name [expr {$x - $cluster_width / 2 + $offset}] [expr {$y + ($row - 1) * $row_height}]]
    set offset [expr {$offset + $width}]
    lappend spare_list [list $name $master $cluster $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        set flop [string index $role end]
        $iterm connect [$block findNet [lindex $clocks [expr {min($flop, [llength $clocks] - 1)}]]]
      } elseif {$pin eq "RESET_B"} {
        $iterm connect [tie_pin $cluster 1 $x $y]
      } else {
        $iterm connect [tie_pin $cluster 0 $x $y]
      }
    }
  }
}

# Repairs leave the spares alone. The tree builder must take the flops as sinks, so they stay free.
foreach item $spare_list {
  if {![string match *_flop_* [lindex $item 0]]} {
    [$block findInst [lindex $item 0]] setDoNotTouch 1
  }
}
foreach net $held_nets { $net setDoNotTouch 1 }

# a tie cell of the other value beside each revision bit's
foreach bit {0 1 2 3} {
  set tie [$block findInst u_core/u_revision_$bit]
  if {$tie eq "NULL"} {
    error "no revision tie cell u_core/u_revision_$bit"
  }
  set other [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  $tie setDoNotTouch 1
  lassign [$tie getLocation] x y
  set partner [new_cell $other spare_revision_$bit [expr {$x + [[$tie getMaster] getWidth]}] $y]
  $partner setDoNotTouch 1
  lappend spare_list [list spare_revision_$bit $other revision $x $y]
}

global_connect

# the spare list, for the spare map and the scan checks
set spare_file [open $layout_dir/spares.tsv w]
puts $spare_file "name\tmaster\tcluster\tx_um\ty_um"
foreach item $spare_list {
  lassign $item name master cluster x y
  puts $spare_file [format "%s\t%s\t%s\t%.2f\t%.2f" $name $master $cluster [expr {double($x) / $unit}] \
    [expr {double($y) / $unit}]]
}
close $spare_file
set counts {}
foreach item $spare_list { dict incr counts [lindex $item 1] }
dict for {master count} $counts { puts "spare cells: $master $count" }
puts "spare cells: [llength $spare_list], in $cluster_index clusters and beside the 4 revision bits"
