# Synthesized netlist as an unplaced layout, for checks that read only the netlist
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $netlist
link_design $top

file mkdir $layout_dir
write_def $layout_dir/final.def
