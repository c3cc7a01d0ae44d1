# A placed layout whose scan groups are out of balance: 60 flops of a group 1 clock gate moved onto
# the unit's gate of group 0
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set clone [$block findInst u_core/u_compactor_group1_gate/u_cell]
set gate [$block findInst u_core/u_compactor_gate/u_cell]
set target [[$gate findITerm GCLK] getNet]
set moved 0
foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] ne "CLK" || $moved == 60} continue
  $iterm disconnect
  $iterm connect $target
  incr moved
}
puts "moved $moved flops"

write_def $::env(BAD_DEF)
