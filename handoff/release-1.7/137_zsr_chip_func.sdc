# zsr_chip sdc_func view, written by flow/handoff.tcl from the 137 MHz grade's final.odb
# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, sg13g2_io_slow_1p08V_3p0V_125C.lib, RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design zsr_chip
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 7.2990 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2500 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name link_clk -period 10.0000 [get_ports {link_clk}]
set_clock_uncertainty -setup 0.2500 link_clk
set_clock_uncertainty -hold 0.0500 link_clk
set_propagated_clock [get_clocks {link_clk}]
create_clock -name test_clk -period 10.0000 [get_ports {test_clk}]
set_clock_uncertainty -setup 0.2500 test_clk
set_clock_uncertainty -hold 0.0500 test_clk
set_propagated_clock [get_clocks {test_clk}]
create_generated_clock -name out_clk -source [get_ports {core_clk}] -master_clock [get_clocks {core_clk}] -divide_by 2 [get_ports {out_clk}]
set_clock_uncertainty -setup 0.2500 out_clk
set_clock_uncertainty -hold 0.0500 out_clk
set_propagated_clock [get_clocks {out_clk}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[0]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[0]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[10]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[10]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[11]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[11]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[12]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[12]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[13]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[13]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[14]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[14]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[15]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[15]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[16]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[16]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[17]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[17]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[18]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[18]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[19]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[19]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[1]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[1]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[20]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[20]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[21]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[21]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[22]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[22]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[23]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[23]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[2]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[2]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[3]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[3]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[4]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[4]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[5]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[5]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[6]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[6]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[7]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[7]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[8]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[8]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_data[9]}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_data[9]}]
set_input_delay 1.0000 -clock [get_clocks {link_clk}] -min -add_delay [get_ports {link_frame}]
set_input_delay 4.0000 -clock [get_clocks {link_clk}] -max -add_delay [get_ports {link_frame}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[0]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[10]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[11]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[12]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[13]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[14]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[15]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[1]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[2]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[3]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[4]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[5]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[6]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[7]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[8]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_data[9]}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {out_clk}] -min -add_delay [get_ports {out_valid}]
set_output_delay 6.5000 -clock [get_clocks {out_clk}] -max -add_delay [get_ports {out_valid}]
set_multicycle_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_ports {out_data[0]}]\
           [get_ports {out_data[10]}]\
           [get_ports {out_data[11]}]\
           [get_ports {out_data[12]}]\
           [get_ports {out_data[13]}]\
           [get_ports {out_data[14]}]\
           [get_ports {out_data[15]}]\
           [get_ports {out_data[1]}]\
           [get_ports {out_data[2]}]\
           [get_ports {out_data[3]}]\
           [get_ports {out_data[4]}]\
           [get_ports {out_data[5]}]\
           [get_ports {out_data[6]}]\
           [get_ports {out_data[7]}]\
           [get_ports {out_data[8]}]\
           [get_ports {out_data[9]}]\
           [get_ports {out_valid}]] 1
set_multicycle_path -setup -start\
    -from [get_clocks {core_clk}]\
    -to [list [get_ports {out_data[0]}]\
           [get_ports {out_data[10]}]\
           [get_ports {out_data[11]}]\
           [get_ports {out_data[12]}]\
           [get_ports {out_data[13]}]\
           [get_ports {out_data[14]}]\
           [get_ports {out_data[15]}]\
           [get_ports {out_data[1]}]\
           [get_ports {out_data[2]}]\
           [get_ports {out_data[3]}]\
           [get_ports {out_data[4]}]\
           [get_ports {out_data[5]}]\
           [get_ports {out_data[6]}]\
           [get_ports {out_data[7]}]\
           [get_ports {out_data[8]}]\
           [get_ports {out_data[9]}]\
           [get_ports {out_valid}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {link_clk}] 7.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {link_clk}]\
    -to [get_clocks {core_clk}] 7.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {host_ready}]\
           [get_ports {rst_n}]] 5.0000
set_max_delay -ignore_clock_latency\
    -to [get_ports {link_hold}] 7.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {link_clk}]
set_false_path -hold\
    -from [get_clocks {link_clk}]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {host_ready}]\
           [get_ports {rst_n}]]
set_false_path -hold\
    -to [get_ports {link_hold}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {link_hold}]
set_load -pin_load 10.0000 [get_ports {out_clk}]
set_load -pin_load 10.0000 [get_ports {out_valid}]
set_load -pin_load 10.0000 [get_ports {out_data[15]}]
set_load -pin_load 10.0000 [get_ports {out_data[14]}]
set_load -pin_load 10.0000 [get_ports {out_data[13]}]
set_load -pin_load 10.0000 [get_ports {out_data[12]}]
set_load -pin_load 10.0000 [get_ports {out_data[11]}]
set_load -pin_load 10.0000 [get_ports {out_data[10]}]
set_load -pin_load 10.0000 [get_ports {out_data[9]}]
set_load -pin_load 10.0000 [get_ports {out_data[8]}]
set_load -pin_load 10.0000 [get_ports {out_data[7]}]
set_load -pin_load 10.0000 [get_ports {out_data[6]}]
set_load -pin_load 10.0000 [get_ports {out_data[5]}]
set_load -pin_load 10.0000 [get_ports {out_data[4]}]
set_load -pin_load 10.0000 [get_ports {out_data[3]}]
set_load -pin_load 10.0000 [get_ports {out_data[2]}]
set_load -pin_load 10.0000 [get_ports {out_data[1]}]
set_load -pin_load 10.0000 [get_ports {out_data[0]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {host_ready}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_clk}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_frame}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_clk}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[23]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[22]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[21]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[20]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[19]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[18]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[17]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[16]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[15]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[14]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[13]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[12]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[11]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[10]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[9]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[8]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[7]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[6]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[5]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[4]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[3]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[2]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[1]}]
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin {pad} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
