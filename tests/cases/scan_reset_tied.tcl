# A placed layout in which the first chain flop with a reset, by name, has its reset tied off
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [regexp {\$_DFFE?_[NP]{1,2}[01]P?_$} $name]} {
    lappend flops [list $name $inst]
  }
}
lassign [lindex [lsort -index 0 $flops] 0] name flop

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_reset_tie]
set high [odb::dbNet_create $block scan_reset_high]
[$tie findITerm L_HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "tied $name"

write_def $::env(BAD_DEF)
