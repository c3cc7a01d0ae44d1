# Static IR drop of VDD and VSS at a multiple of the power by instance that power_analysis.tcl wrote
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir $::env(POWER_OUT)
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set supply 1.08

# With a library loaded, the grid solver adds the timing engine's own power of every cell to the power
# set here, and the platform's setRC.tcl rewrites the layers' sheet resistance from its signal-wire fit
# (Metal1 ten times the kit's figure, vias a tenth). So this step reads neither, and the grid keeps the
# resistance of the technology LEF.
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# load by instance
set given {}
set stream [open $out_dir/instance_power.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name watts
  dict set given $name $watts
}
close $stream
set missing {}
dict for {name watts} $given {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
if {$missing ne ""} {
  puts "FAIL instances not in the layout: [llength $missing] of [dict size $given] in $out_dir/instance_power.tsv,\
    such as [lindex $missing 0]"
  exit 1
}
set total 0.0
foreach inst [$block getInsts] {
  set watts [expr {[dict exists $given [$inst getName]] ? $scale * [dict get $given [$inst getName]] : 0.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
puts [format "load %d instances %.4f mW at %.2f times the power" [dict size $given] [expr {$total * 1e3}] $scale]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points
# Each net is fed at its pads' points as block pins on the ring, a square of the ring's width. The
# bond pads' own pins sit beyond the pad cells and touch no wire of the grid, so they are removed.
set units [$block getDbUnitsPerMicron]
set feeds {}
set stream [open $::env(POWER_SOURCES)/sources.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] net pad side layer x y width
  dict lappend feeds $net [list $layer $x $y $width]
}
close $stream
foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  foreach port [$supply_net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply_net ${net}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach feed [dict get $feeds $net] {
    lassign $feed layer x y width
    set half [expr {$width / 2.0}]
    odb::dbBox_create $pin [$tech findLayer $layer] \
      [expr {round(($x - $half) * $units)}] [expr {round(($y - $half) * $units)}] \
      [expr {round(($x + $half) * $units)}] [expr {round(($y + $half) * $units)}]
  }
  $pin setPlacementStatus FIRM
}

set report [open $out_dir/ir.tsv w]
puts $report "net\tscale\tworst_drop_mv\tworst_drop_pct"
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
  set worst 0.0
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  puts $report [format "%s\t%.2f\t%.3f\t%.3f" $net $scale [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]
  puts [format "ir %s %.3f mV %.3f %% at %.2f times the power" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $scale]
}
close $report
