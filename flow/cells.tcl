# Cell counts and area of the synthesized netlist, by unit
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set units {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [$inst getName] /]
  if {[$master isPad]} {
    set unit pads
  } elseif {[$master isBlock]} {
    set unit macros
  } elseif {[lindex $path 0] eq "u_core" && [llength $path] > 2} {
    set unit [lindex $path 1]
  } else {
    set unit core
  }
  if {[regexp {^u_(page\d_sram\d|\w+_gate|\w+_root_mux|scan_out_mux_\d+|\w+_sync)$} $unit]} { set unit core }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [regexp {^sg13g2_s?df} [$master getName]]
  dict incr units $unit
  dict set cells $unit area [expr {[dict exists $cells $unit area] ? [dict get $cells $unit area] + $area : $area}]
  dict set cells $unit flops [expr {([dict exists $cells $unit flops] ? [dict get $cells $unit flops] : 0) + $flop}]
}

set out [open $build_dir/synth/cells.rpt w]
puts $out [format "%-20s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  set flops [dict get $cells $unit flops]
  set area [dict get $cells $unit area]
  puts $out [format "%-20s %8d %8d %12.1f" $unit $count $flops $area]
  if {$unit ni {pads macros}} {
    incr total_cells $count
    incr total_flops $flops
    set total_area [expr {$total_area + $area}]
  }
}
puts $out [format "%-20s %8d %8d %12.1f" "standard cells" $total_cells $total_flops $total_area]
close $out
