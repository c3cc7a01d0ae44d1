# Spare cell map of a layout: the spares, their flops' clocks and each register's two nearest clusters
# openroad -exit -no_init scripts/spare_map.tcl, with MAP_DB, MAP_SPARES, MAP_OUT and optionally
# MAP_EDITS, REACH (um), MAP_FANOUT and MAP_FARTHEST

read_db $::env(MAP_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set reach 200.0
if {[info exists ::env(REACH)]} { set reach $::env(REACH) }
set fanout_limit 8
if {[info exists ::env(MAP_FANOUT)]} { set fanout_limit $::env(MAP_FANOUT) }
# MAP_FARTHEST=1 measures a register's reach to the farthest cell of each cluster, and asks each
# spare flop's leaf for room for one more sink and a group gate above it, not a register-level gate.
set farthest [expr {[info exists ::env(MAP_FARTHEST)] && $::env(MAP_FARTHEST) eq "1"}]
set failures {}

proc um {value} {
  format %.2f [expr {double($value) / $::unit}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The rows of a tab-separated file with a header line, as dicts. Comment and blank lines are skipped.
proc read_table {path} {
  set stream [open $path]
  set header {}
  set rows {}
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {$header eq {}} {
      set header $fields
      continue
    }
    set row {}
    foreach column $header value $fields { dict set row $column $value }
    lappend rows $row
  }
  close $stream
  list $header $rows
}

# spare list
lassign [read_table $::env(MAP_SPARES)] header rows
foreach column {name master cluster} {
  if {$column ni $header} {
    error "$::env(MAP_SPARES) has no column $column"
  }
}
set spares {}
foreach row $rows {
  set name [dict get $row name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "spare $name of the list is not in the layout"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row master]} {
    lappend failures "spare $name is a $master in the layout, the list says [dict get $row master]"
  }
  lassign [centre $inst] x y
  dict set spares $name [list $master [dict get $row cluster] $x $y unused]
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $spares [$inst getName]]} {
    lappend failures "[$inst getName] is in the layout but not in the spare list"
  }
}

# used spares
# An edit list may name other instances too when its column is instance, but a column spare holds
# spares alone.
set edits_file ""
if {[info exists ::env(MAP_EDITS)] && $::env(MAP_EDITS) ne ""} {
  set edits_file $::env(MAP_EDITS)
  lassign [read_table $edits_file] header rows
  if {"spare" in $header} {
    set column spare
  } elseif {"instance" in $header} {
    set column instance
  } else {
    error "$edits_file has no column spare"
  }
  foreach row $rows {
    set name [dict get $row $column]
    if {[dict exists $spares $name]} {
      dict set spares $name [lreplace [dict get $spares $name] 4 4 used]
    } elseif {$column eq "spare"} {
      lappend failures "edit list names $name, which is not a spare"
    }
  }
}

# clusters at the mean place of their cells
set sums {}
dict for {name item} $spares {
  lassign $item master cluster x y
  if {$cluster eq "revision"} continue
  if {![dict exists $sums $cluster]} { dict set sums $cluster {0 0 0} }
  lassign [dict get $sums $cluster] count sum_x sum_y
  dict set sums $cluster [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set clusters {}
foreach cluster [lsort [dict keys $sums]] {
  lassign [dict get $sums $cluster] count sum_x sum_y
  lappend clusters [list $cluster [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
}
set cluster_cells {}
dict for {name item} $spares {
  lassign $item master cluster x y
  if {$cluster ne "revision"} { dict lappend cluster_cells $cluster [list $x $y] }
}
if {[llength $clusters] < 2} {
  lappend failures "[llength $clusters] spare clusters, so no register has a second one"
}

# spare flop clocks
set clock_rows {}
foreach name [lsort [dict keys $spares]] {
  set master [lindex [dict get $spares $name] 0]
  if {![regexp {^sg13g2_s?df} $master]} continue
  set net [[$block findInst $name] findITerm CLK]
  set net [expr {$net eq "NULL" ? "NULL" : [$net getNet]}]
  if {$net eq "NULL"} {
    lappend clock_rows [list $name - - - 0 "no clock"]
    lappend failures "spare flop $name has no clock net"
    continue
  }
  set leaf NULL
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    if {[$iterm isInputSignal]} { incr sinks }
  }
  set state ok
  if {$leaf eq "NULL"} {
    set state "no driver"
  } elseif {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$leaf getMaster] getName]]} {
    set state "not a clock leaf"
  } elseif {$sinks > $fanout_limit} {
    set state "over $fanout_limit"
  } elseif {$farthest && $sinks >= $fanout_limit} {
    set state "no room for one more sink"
  } elseif {$farthest} {
    # the first gate above the leaf, and the one above that for a register-level gate
    set gate $leaf
    while {$gate ne "NULL" && ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      set above [[$gate findITerm A] getNet]
      set gate [expr {$above eq "NULL" || [$above getFirstOutput] eq "NULL" ? "NULL" : [[$above getFirstOutput] getInst]}]
    }
    if {$gate eq "NULL"} {
      set state "no gate above the leaf"
    } else {
      set above [[$gate findITerm CLK] getNet]
      while {$above ne "NULL" && [$above getFirstOutput] ne "NULL"} {
        set driver [[$above getFirstOutput] getInst]
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
          set state "below the register-level gate [$gate getName]"
          break
        }
        if {[$driver findITerm A] eq "NULL"} break
        set above [[$driver findITerm A] getNet]
      }
    }
  }
  if {$state ne "ok"} {
    lappend failures "spare flop $name clock net [$net getName]: $state"
  }
  set leaf_name [expr {$leaf eq "NULL" ? "-" : [$leaf getName]}]
  set leaf_master [expr {$leaf eq "NULL" ? "-" : [[$leaf getMaster] getName]}]
  lappend clock_rows [list $name [$net getName] $leaf_name $leaf_master $sinks $state]
}

# registers and their two nearest clusters
set register_rows {}
set worst {0 -}
set beyond {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [dict exists $spares $name]} continue
  lassign [centre $inst] x y
  set distances {}
  foreach cluster $clusters {
    lassign $cluster cluster_name cluster_x cluster_y
    if {$farthest} {
      set distance 0
      foreach cell [dict get $cluster_cells $cluster_name] {
        lassign $cell cell_x cell_y
        set distance [expr {max($distance, abs($x - $cell_x) + abs($y - $cell_y))}]
      }
      lappend distances [list $cluster_name [format %.1f [expr {double($distance) / $unit}]]]
    } else {
      lappend distances [list $cluster_name [format %.1f [expr {(abs($x - $cluster_x) + abs($y - $cluster_y)) / $unit}]]]
    }
  }
  set distances [lsort -real -index 1 $distances]
  lassign [lindex $distances 0] nearest nearest_distance
  lassign [lindex $distances 1] second second_distance
  if {$second eq ""} {
    lappend register_rows [list $name [um $x] [um $y] $nearest $nearest_distance - -]
    continue
  }
  lappend register_rows [list $name [um $x] [um $y] $nearest $nearest_distance $second $second_distance]
  if {$second_distance > [lindex $worst 0]} { set worst [list $second_distance $name] }
  if {$second_distance > $reach} { lappend beyond [list $name $second_distance] }
}
set register_rows [lsort -index 0 $register_rows]
if {[llength $register_rows] == 0} {
  lappend failures "no registers in the layout"
}
foreach item [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
  lappend failures [format "register %s has its second cluster %.1f um away, over the reach of %s um" \
    {*}$item $reach]
}
if {[llength $beyond] > 10} {
  lappend failures "and [expr {[llength $beyond] - 10}] more registers beyond the reach"
}

# map
set out [open $::env(MAP_OUT) w]
set sources "$::env(MAP_DB) and $::env(MAP_SPARES)"
if {$edits_file ne ""} { append sources " with the edits of $edits_file" }
puts $out "# Generated by scripts/spare_map.tcl from $sources; not edited by hand"
puts $out "# spares: each spare cell, its legal place (cell centre, um) and whether an edit uses it"
puts $out [join {spare master cluster x_um y_um state} \t]
foreach name [lsort -dictionary [dict keys $spares]] {
  lassign [dict get $spares $name] master cluster x y state
  puts $out [join [list $name $master $cluster [um $x] [um $y] $state] \t]
}
puts $out ""
puts $out "# clocks: each spare flop's clock net, the leaf driving it and the net's sinks (at most $fanout_limit)"
puts $out [join {spare net leaf leaf_master sinks state} \t]
foreach row $clock_rows { puts $out [join $row \t] }
puts $out ""
puts $out "# clusters: mean place of each cluster's cells (um)"
puts $out [join {cluster x_um y_um} \t]
foreach cluster $clusters {
  lassign $cluster name x y
  puts $out [join [list $name [format %.2f [expr {$x / $unit}]] [format %.2f [expr {$y / $unit}]]] \t]
}
puts $out ""
puts $out "# registers: place (cell centre, um) and the two nearest clusters, Manhattan distance (um)"
puts $out [join {register x_um y_um nearest nearest_um second second_um} \t]
foreach row $register_rows { puts $out [join $row \t] }
puts $out ""
puts $out "# outlines: die, core and macros (um), for the picture"
puts $out [join {item name x0_um y0_um x1_um y1_um} \t]
set outlines [list [list die - [$block getDieArea]] [list core - [$block getCoreArea]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend outlines [list macro [$inst getName] [$inst getBBox]] }
}
foreach outline $outlines {
  lassign $outline item name box
  puts $out [join [list $item $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
set used [llength [lsearch -all -index 4 [dict values $spares] used]]
set summary [format "%d registers, %d clusters, %d spares (%d used); " \
  [llength $register_rows] [llength $clusters] [dict size $spares] $used]
append summary [format "largest second-nearest distance %.1f um (%s); %d registers over the reach of %s um" \
  {*}$worst [llength $beyond] $reach]
puts $out ""
puts $out "# summary: $summary"
close $out

puts "spare map: $summary"
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "spare map: FAIL ([llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}])"
  exit 1
}
puts "spare map: PASS"
