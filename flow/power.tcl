# Power grid: Metal1 rails, Metal5 over the macros, TopMetal1 straps, TopMetal2 mesh and the core ring
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $layout_dir/1_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Beside each other for more than 50 um, TopMetal2 lines wider than 5 um need 5 um between them.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_strap_width -spacing $top1_strap_spacing \
  -pitch $top1_strap_pitch -offset $top1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_strap_width -spacing $top2_strap_spacing \
  -pitch $top2_strap_pitch -offset $top2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins are Metal4 bars across the upright macro, VDD and VSS 5.62 um apart on an
# 11.24 um pitch, so each Metal5 pair sits on one VDD bar and the VSS bar beside it.
define_pdn_grid -macro -cells $sram_master -name sram_grid -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# supply checks
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $layout_dir/2_power.odb
