# A placed netlist whose out_clk divider flop has lost its reset, so that out_clk stays unknown
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set flop [$block findInst {u_core/u_clock_divider/out_clk$_DFF_PN0_}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] divider_reset_tie]
set high [odb::dbNet_create $block divider_reset_high]
[$tie findITerm L_HI] connect $high
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect $high
puts "[$flop getName] has no reset"

write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers] $::env(BAD_NETLIST)
