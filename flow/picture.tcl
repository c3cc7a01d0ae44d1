# Picture of the placed layout, drawn by OpenROAD from the DEF
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $layout_dir/3_place.def
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
save_image -width 2400 $layout_dir/placed.png
