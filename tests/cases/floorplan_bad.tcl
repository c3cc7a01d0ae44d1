# A placed layout with two planned properties broken: link_hold on the east side and one macro pair
# turned back to back
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set pad [$block findInst pad_link_hold]
set die [$block getDieArea]
lassign [$pad getLocation] x y
$pad setPlacementStatus PLACED
$pad setOrient R90
$pad setLocation [expr {[$die xMax] - [[$pad getMaster] getHeight]}] [expr {[$die yMax] / 2}]

set macro [$block findInst u_core/u_input_bank/u_page0_sram0/u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MXR90

write_def $::env(BAD_DEF)
