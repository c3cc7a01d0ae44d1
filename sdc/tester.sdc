# Tester budgets in capture and shift, against test_clk at every port

set tester_inputs [get_ports {core_clk rst_n test_mode scan_en link_clk link_frame link_data[*] host_ready}]
set_input_delay -clock test_clk -max 4.0 -add_delay $tester_inputs
set_input_delay -clock test_clk -min 1.0 -add_delay $tester_inputs
set_output_delay -clock test_clk -max 1.0 -add_delay [all_outputs]
set_output_delay -clock test_clk -min 0.0 -add_delay [all_outputs]
