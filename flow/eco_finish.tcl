# Final checks of the ECO layout, and its database, DEF and netlist
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
read_db $layout_dir/$::env(ZSR_FROM).odb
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
write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers {*}$fill_cells] $layout_dir/final.v
