# Final checks and the final database, DEF and netlist
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
read_db $layout_dir/7_eco.odb
foreach lib $slow_libs { read_liberty $lib }

check_route_clean $layout_dir/final_drc.rpt
if {[check_antennas -report_file $layout_dir/final_antenna.rpt]} {
  error "antenna violations are left, see $layout_dir/final_antenna.rpt"
}
check_placement -verbose
check_macros
check_supplies
report_design_area

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
# As for the placed netlist, cells without logic stay out: bond pads, pad ring fillers, corners and
# the core's filler cells.
write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers {*}$fill_cells] $layout_dir/final.v

# cells, and the hold buffers of every repair with the delay ahead of the data pads
set hold_area 0.0
set hold_count 0
set total_area 0.0
set cell_count 0
set filler_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { incr filler_count }
  if {[$master getType] ne "CORE"} continue
  incr cell_count
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set total_area [expr {$total_area + $area}]
  if {[regexp {(^|/)(hold|output_delay)\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set share [expr {100.0 * $hold_area / $total_area}]
set out [open $layout_dir/final_cells.rpt w]
puts $out [format "standard cells: %d, %.1f um2, and %d fillers" $cell_count $total_area $filler_count]
puts $out [format "hold cells: %d, %.1f um2, %.2f %% of the standard cell area" $hold_count $hold_area $share]
close $out
puts [read [set channel [open $layout_dir/final_cells.rpt]]]
close $channel
if {$share > $hold_area_limit} {
  error "hold cells take [format %.2f $share] % of the standard cell area, over $hold_area_limit %"
}
