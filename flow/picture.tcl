# Picture of the placed layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $layout_dir/3_place.def

# Display controls do nothing without a GUI, so the supply wires are taken out of this session's copy
# of the layout, which leaves cells, macros and pads in view.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 2400 $layout_dir/placed.png
