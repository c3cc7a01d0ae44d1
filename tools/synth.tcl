# Synthesis of zsr_chip at the slow corner
# Words: netlist, constraints, kept modules, then the sources.

lassign $argv netlist constraints kept_modules
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# libraries, macros last
read_liberty -dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*} \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
# Units stay modules so that the layout finds their cells by instance path.
set_flatten_separator /
set_keep_hierarchy $kept_modules

read_rtl -top zsr_chip $sources
link_design zsr_chip

# Supply pads drive nothing, so only dont_touch holds them. Other instantiated kit cells stay as written.
set_dont_touch [get_cells pad_*]
read_sdc -read_dir [file dirname $constraints] $constraints

# The stages guide the equivalence check of the layout's netlists.
synthesize -stages [file join [file dirname $netlist] stages]
write_netlist $netlist

# cell counts and area, by module
report_cell_usage
report_design_area
