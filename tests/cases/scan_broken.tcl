# A placed layout whose chain to out_data[6] skips its last flop, so that it is one shorter than the
# scan description says and the flop is on no chain
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set mux_input [[$block findInst u_core/u_scan_out_mux_6/u_cell] findITerm A1]
set net [$mux_input getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set last_flop [$iterm getInst] }
  }
  if {[string match sg13g2_sdf* [[$last_flop getMaster] getName]]} break
  set net [[$last_flop findITerm A] getNet]
}
puts "chain 6 now ends ahead of [$last_flop getName]"
set scan_input [[$last_flop findITerm SCD] getNet]
$mux_input disconnect
$mux_input connect $scan_input

write_def $::env(BAD_DEF)
write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers] $::env(BAD_NETLIST)
