# All modes at once for synthesis and layout, with test_mode and scan_en left free so that repair
# sees the shift paths as well

# clocks
# The core clock runs at 137 MHz, or at a speed grade's period given by ZSR_CORE_PERIOD.
set core_period 7.299
if {[info exists ::env(ZSR_CORE_PERIOD)]} { set core_period $::env(ZSR_CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period 10.0 [get_ports link_clk]
# The forwarded output clock leaves the divider through its pad, so the host's data counts from the pin.
create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_ports out_clk]
create_clock -name test_clk -period 10.0 [get_ports test_clk]
# The clock roots pass either the functional clocks or test_clk, never both at once.
set_clock_groups -logically_exclusive -group {core_clk link_clk out_clk} -group {test_clk}

source [file join [file dirname [info script]] board.sdc]
source [file join [file dirname [info script]] link.sdc]
source [file join [file dirname [info script]] tester.sdc]
