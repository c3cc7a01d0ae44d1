# Picture of a layout stage, drawn by OpenROAD from its DEF
source flow/settings.tcl
set stage 3_place
if {[info exists ::env(ZSR_PICTURE_STAGE)]} {
  set stage $::env(ZSR_PICTURE_STAGE)
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $layout_dir/$stage.def

# Display controls do nothing without a GUI, so the supply wires are taken out of this session's copy
# of the layout, which leaves cells, macros and pads in view.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
if {$stage eq "3_place"} {
  save_image -width 2400 $layout_dir/placed.png
} else {
  save_image -width 2400 $layout_dir/$stage.png
  save_image -width 600 $layout_dir/${stage}_small.png
}
