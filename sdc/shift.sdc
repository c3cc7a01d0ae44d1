# Shift mode

# mode
# Both clock roots take test_clk and every scan flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clocks
create_clock -name test_clk -period 10.0 [get_ports test_clk]
# The unit gates hold GATE low in test modes and pass test_clk on SCE, but the timer reads the kit's
# gate as closed whenever GATE is constant and ignores SCE. GATE is therefore taken as high here.
set_case_analysis 1 [get_pins u_core/*_gate/u_cell/GATE]

source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] tester.sdc]
