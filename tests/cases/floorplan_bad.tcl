# A placed layout with three planned properties broken: link_hold on the east side, one macro pair
# turned back to back and an IOVDD pad against a VDD pad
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

set supply [$block findInst pad_iovdd_east]
set neighbour [$block findInst pad_vdd_east_0]
lassign [$supply getLocation] x y
$supply setPlacementStatus PLACED
$supply setLocation $x [expr {$y + [[$neighbour getBBox] yMax] - [[$supply getBBox] yMin]}]

write_def $::env(BAD_DEF)
