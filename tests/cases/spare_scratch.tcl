# A final layout with three spare clusters and the revision partners added, for the spare map's test
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

# A base's own spares go first, so that the planted clusters stand alone.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { odb::dbNet_destroy $net }
}
set unit [$block getDbUnitsPerMicron]
set out_dir $::env(CASE_DIR)
set fanout_limit 8
file mkdir $out_dir

set roles {
  {sg13g2_sdfrbp_1 flop_0} {sg13g2_sdfrbp_1 flop_1} {sg13g2_mux2_1 mux}
  {sg13g2_nand2_1 nand_0} {sg13g2_nand2_1 nand_1} {sg13g2_nor2_1 nor_0} {sg13g2_nor2_1 nor_1}
  {sg13g2_and2_1 and_0} {sg13g2_and2_1 and_1} {sg13g2_or2_1 or} {sg13g2_xor2_1 xor}
  {sg13g2_a21oi_1 aoi} {sg13g2_o21ai_1 oai} {sg13g2_inv_1 inv_0} {sg13g2_inv_1 inv_1}
  {sg13g2_buf_1 buf} {sg13g2_dlygate4sd3_1 delay}
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  return $sinks
}

# The row at or below y, and a place on its site grid. The spares may overlap placed cells, which the
# map does not look at.
proc row_place {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      return [list [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin] [$row getOrient]]
    }
  }
  error "no row at ($x, $y)"
}

# registers by x, with their clock nets
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $inst]
}
set registers [lsort -integer -index 0 $registers]

# Three clusters at the registers a sixth, a half and five sixths along x. Each flop takes the clock
# net of the nearest register whose net has room for one more sink.
set table [list [join {name master cluster x_um y_um} \t]]
set count [llength $registers]
set cluster_index 0
foreach share {0.1667 0.5 0.8333} {
  lassign [lindex $registers [expr {int($share * $count)}]] grid_x grid_y
  set cluster [format c%02d $cluster_index]
  incr cluster_index
  set nearest {}
  foreach register $registers {
    lassign $register x y inst
    lappend nearest [list [expr {abs($x - $grid_x) + abs($y - $grid_y)}] $inst]
  }
  set nearest [lsort -integer -index 0 $nearest]
  lassign [row_place $grid_x $grid_y] x y orient
  set ties {}
  set tie_loads 0
  set used_nets {}
  foreach cell $roles {
    lassign $cell master role
    set inst [new_cell $master spare_${cluster}_$role $x $y]
    $inst setOrient $orient
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend table [join [list [$inst getName] $master $cluster [format %.2f [expr {double($grid_x) / $unit}]] \
      [format %.2f [expr {double($grid_y) / $unit}]]] \t]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        foreach item $nearest {
          set net [[[lindex $item 1] findITerm CLK] getNet]
          if {[$net getName] ni $used_nets && [clock_sinks $net] < $fanout_limit} break
        }
        $iterm connect $net
        lappend used_nets [$net getName]
        continue
      }
      set value [expr {$pin eq "RESET_B" ? "tiehi" : "tielo"}]
      if {![dict exists $ties $value] || [lindex [dict get $ties $value] 1] >= $fanout_limit} {
        set index [expr {[dict exists $ties $value] ? [lindex [dict get $ties $value] 2] + 1 : 0}]
        set tie_master [expr {$value eq "tiehi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [new_cell $tie_master spare_${cluster}_${value}_$index $x $y]
        $tie setOrient $orient
        set x [expr {$x + [[$tie getMaster] getWidth]}]
        set net [odb::dbNet_create $block spare_${cluster}_${value}_${index}_net]
        [$tie findITerm [expr {$value eq "tiehi" ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $value [list $net 0 $index]
        lappend table [join [list [$tie getName] $tie_master $cluster [format %.2f [expr {double($grid_x) / $unit}]] \
          [format %.2f [expr {double($grid_y) / $unit}]]] \t]
      }
      lassign [dict get $ties $value] net loads index
      $iterm connect $net
      dict set ties $value [list $net [incr loads] $index]
    }
  }
  puts "cluster $cluster at ([expr {double($grid_x) / $unit}], [expr {double($grid_y) / $unit}]), clocks $used_nets"
}

# Release 1.5's revision tie cells are not in this layout, so the partners stand at the core's corner.
set core [$block getCoreArea]
for {set bit 0} {$bit < 4} {incr bit} {
  lassign [row_place [expr {[$core xMin] + $bit * 2000}] [$core yMin]] x y orient
  set inst [new_cell sg13g2_tiehi spare_revision_$bit $x $y]
  $inst setOrient $orient
  lappend table [join [list spare_revision_$bit sg13g2_tiehi revision [format %.2f [expr {double($x) / $unit}]] \
    [format %.2f [expr {double($y) / $unit}]]] \t]
}

set stream [open $out_dir/spares.tsv w]
puts $stream [join $table \n]
close $stream
write_db $out_dir/spare_scratch.odb

# a metal change that uses two spares of c01, and one whose list names a cell that is no spare
set stream [open $out_dir/edits.tsv w]
puts $stream [join {spare edit} \t]
puts $stream [join {spare_c01_flop_0 "scan chain"} \t]
puts $stream [join {spare_c01_nand_0 "enable"} \t]
close $stream
set stream [open $out_dir/edits_bad.tsv w]
puts $stream [join {spare edit} \t]
puts $stream [join {spare_c01_flop_0 "scan chain"} \t]
puts $stream [join {spare_c07_nand_0 "enable"} \t]
close $stream

# faults: a spare flop with no clock, one clocked from a tie cell, a spare missing from the list and
# a listed spare missing from the layout
[[$block findInst spare_c02_flop_1] findITerm CLK] disconnect
set clock [[$block findInst spare_c00_flop_1] findITerm CLK]
$clock disconnect
$clock connect [$block findNet spare_c00_tielo_0_net]
set core [$block getCoreArea]
new_cell sg13g2_inv_1 spare_c09_inv_0 {*}[lrange [row_place [expr {[$core xMin] + 20000}] [$core yMin]] 0 1]
odb::dbInst_destroy [$block findInst spare_c01_xor]
write_db $out_dir/spare_faults.odb
