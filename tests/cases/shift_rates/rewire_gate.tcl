# A layout in which one pin of a clock gate is moved onto another net
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# GATE_NAME picks the first clock gate whose name matches (any by default) and GATE_PIN its pin (SCE by
# default). The pin goes onto the Q net of the first flop whose name matches DRIVER (any by default),
# or, where DRIVER is GATE:pattern, onto the GATE net of the first clock gate matching the pattern.
set gate_pattern [expr {[info exists ::env(GATE_NAME)] ? $::env(GATE_NAME) : "*"}]
set pin_name [expr {[info exists ::env(GATE_PIN)] ? $::env(GATE_PIN) : "SCE"}]
set driver_pattern [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : "*"}]
set driver_pin Q
set driver_master sg13g2_*df*
if {[regexp {^GATE:(.*)$} $driver_pattern - driver_pattern]} {
  set driver_pin GATE
  set driver_master sg13g2_*lgcp*
}

proc first_match {block master_pattern name_pattern pin_name} {
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\/ /} [$inst getName]]
    if {![string match $master_pattern [[$inst getMaster] getName]] || ![string match $name_pattern $name]} continue
    set pin [$inst findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend found [list $name $inst]
    }
  }
  if {$found eq ""} {
    puts "no $master_pattern instance matches $name_pattern"
    exit 1
  }
  return [lindex [lsort -index 0 $found] 0 1]
}

set gate [first_match $block sg13g2_*lgcp* $gate_pattern $pin_name]
set driver [first_match $block $driver_master $driver_pattern $driver_pin]
set net [[$driver findITerm $driver_pin] getNet]

# The net loses its wire, because the extractor gives no capacitance to a routed net whose wire misses
# one of its pins.
set pin [$gate findITerm $pin_name]
$pin disconnect
$pin connect $net
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
puts "moved [$gate getName]/$pin_name onto [$net getName], the $driver_pin net of [$driver getName]"
write_def $::env(BAD_DEF)
