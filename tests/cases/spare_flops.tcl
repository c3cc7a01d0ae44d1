# A placed layout with three unused spare flops in two clusters, and a copy in which a metal change
# has stitched spare_c01_flop_0 into a chain on a page writer leaf, each with its spare table
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set out_dir $::env(CASE_DIR)
file mkdir $out_dir

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A leaf flop of the gate whose scan input comes straight from another flop's Q marks the
# cluster's place. The first one by name keeps the case the same on every run.
proc chain_flop {gate_name} {
  set gate [[ord::get_db_block] findInst $gate_name]
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set previous [driver_of [[$inst findITerm SCD] getNet]]
    if {$previous ne "NULL" && [string match sg13g2_sdf* [[$previous getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  lindex [lsort -index 0 $flops] 0 1
}

# spare clusters
set table [list [join {name master cluster x_um y_um} \t]]
set micron [$block getDefUnits]
set neighbours {}
foreach {cluster gate_name count} {
  c00 u_core/u_scanner_gate/u_cell 2
  c01 u_core/u_page_writer_gate/u_cell 1
} {
  set neighbour [chain_flop $gate_name]
  dict set neighbours $cluster $neighbour
  lassign [$neighbour getLocation] x y
  set low [odb::dbNet_create $block spare_${cluster}_low_0]
  set high [odb::dbNet_create $block spare_${cluster}_high_0]
  set cells [list [new_cell sg13g2_tielo spare_${cluster}_tielo_0 $x $y] [new_cell sg13g2_tiehi spare_${cluster}_tiehi_0 $x $y]]
  [[lindex $cells 0] findITerm L_LO] connect $low
  [[lindex $cells 1] findITerm L_HI] connect $high
  for {set k 0} {$k < $count} {incr k} {
    set flop [new_cell sg13g2_sdfrbp_1 spare_${cluster}_flop_$k $x $y]
    foreach pin {D SCD SCE} {
      [$flop findITerm $pin] connect $low
    }
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    lappend cells $flop
  }
  foreach cell $cells {
    lappend table [join [list [$cell getName] [[$cell getMaster] getName] $cluster \
      [format %.2f [expr {double($x) / $micron}]] [format %.2f [expr {double($y) / $micron}]]] \t]
  }
  puts "cluster $cluster: [llength $cells] cells beside [$neighbour getName]"
}

set stream [open $out_dir/spares.tsv w]
puts $stream [join $table \n]
close $stream
write_def $out_dir/spare_unused.def
write_db $out_dir/spare_unused.odb

# The metal change puts spare_c01_flop_0 ahead of its neighbour in the neighbour's chain, on the
# same leaf and scan enable. A copy halfway through has the spare's Q on the neighbour's scan input
# while its own scan pins are still tied.
set spare [$block findInst spare_c01_flop_0]
set next [dict get $neighbours c01]
set scan_input [$next findITerm SCD]
set previous_q [$scan_input getNet]
set spare_q [odb::dbNet_create $block spare_c01_flop_0_q]
[$spare findITerm Q] connect $spare_q
$scan_input disconnect
$scan_input connect $spare_q
write_def $out_dir/spare_half.def

foreach pin {SCD SCE} {
  [$spare findITerm $pin] disconnect
}
[$spare findITerm SCD] connect $previous_q
[$spare findITerm SCE] connect [[$next findITerm SCE] getNet]
puts "spare_c01_flop_0 stitched between [[driver_of $previous_q] getName] and [$next getName]"

set stream [open $out_dir/edits.tsv w]
puts $stream [join {instance edit} \t]
puts $stream [join [list spare_c01_flop_0 "scan chain ahead of [$next getName]"] \t]
close $stream
write_def $out_dir/spare_used.def
write_db $out_dir/spare_used.odb
write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers] $out_dir/spare_used.v
