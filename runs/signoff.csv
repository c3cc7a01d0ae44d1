name,figure,value
zsr_chip,bench_dense_page_cycles,266
zsr_chip,bench_idle_end_ns,66108
zsr_chip,bench_idle_start_ns,26111
zsr_chip,bench_page_cycles,256
zsr_chip,bench_scan_width,16
zsr_chip,cell_area_um2,337936
zsr_chip,core_area_um2,2.70323e+06
zsr_chip,die_area_um2,6.0927e+06
zsr_chip,excepted_endpoints,186
zsr_chip,exceptions,17
zsr_chip,hold_slack_ns,0.109253
zsr_chip,max_delays_ns,12
zsr_chip,multicycles,3
zsr_chip,page_cycles_times_width,4096
zsr_chip,period_ns,7.299
zsr_chip,power_mw,23.2965
zsr_chip,setup_slack_ns,0.370218
zsr_chip,synth_cells,12270
zsr_chip,timed_endpoints,24825
zsr_chip,wire_length_um,1.64833e+06
zsr_chip_150,bench_dense_page_cycles,266
zsr_chip_150,bench_idle_end_ns,65719
zsr_chip_150,bench_idle_start_ns,25720
zsr_chip_150,bench_page_cycles,256
zsr_chip_150,bench_scan_width,16
zsr_chip_150,cell_area_um2,332349
zsr_chip_150,core_area_um2,2.70323e+06
zsr_chip_150,die_area_um2,6.0927e+06
zsr_chip_150,excepted_endpoints,188
zsr_chip_150,exceptions,17
zsr_chip_150,hold_slack_ns,0.057706
zsr_chip_150,max_delays_ns,18.5
zsr_chip_150,multicycles,3
zsr_chip_150,page_cycles_times_width,4096
zsr_chip_150,period_ns,6.666
zsr_chip_150,power_mw,24.604
zsr_chip_150,setup_slack_ns,0.149281
zsr_chip_150,synth_cells,12269
zsr_chip_150,timed_endpoints,24826
zsr_chip_150,wire_length_um,1.70634e+06
zsr_chip_eco,bench_dense_page_cycles,266
zsr_chip_eco,bench_idle_end_ns,66108
zsr_chip_eco,bench_idle_start_ns,26111
zsr_chip_eco,bench_page_cycles,256
zsr_chip_eco,bench_scan_width,16
zsr_chip_eco,cell_area_um2,338081
zsr_chip_eco,core_area_um2,2.70323e+06
zsr_chip_eco,die_area_um2,6.0927e+06
zsr_chip_eco,excepted_endpoints,186
zsr_chip_eco,exceptions,17
zsr_chip_eco,hold_slack_ns,0.109253
zsr_chip_eco,max_delays_ns,12
zsr_chip_eco,multicycles,3
zsr_chip_eco,page_cycles_times_width,4096
zsr_chip_eco,period_ns,7.299
zsr_chip_eco,power_mw,23.2954
zsr_chip_eco,setup_slack_ns,0.170215
zsr_chip_eco,synth_cells,12204
zsr_chip_eco,timed_endpoints,24825
zsr_chip_eco,wire_length_um,1.64861e+06
zsr_chip_metal,bench_dense_page_cycles,266
zsr_chip_metal,bench_idle_end_ns,65719
zsr_chip_metal,bench_idle_start_ns,25720
zsr_chip_metal,bench_page_cycles,256
zsr_chip_metal,bench_scan_width,16
zsr_chip_metal,cell_area_um2,367656
zsr_chip_metal,core_area_um2,2.70323e+06
zsr_chip_metal,die_area_um2,6.0927e+06
zsr_chip_metal,excepted_endpoints,186
zsr_chip_metal,exceptions,17
zsr_chip_metal,hold_slack_ns,0.061686
zsr_chip_metal,max_delays_ns,18.5
zsr_chip_metal,multicycles,3
zsr_chip_metal,page_cycles_times_width,4096
zsr_chip_metal,period_ns,6.666
zsr_chip_metal,power_mw,25.7123
zsr_chip_metal,setup_slack_ns,0.05087
zsr_chip_metal,synth_cells,12255
zsr_chip_metal,timed_endpoints,24835
zsr_chip_metal,wire_length_um,1.76081e+06
zsr_chip_metal_137,bench_dense_page_cycles,266
zsr_chip_metal_137,bench_idle_end_ns,66108
zsr_chip_metal_137,bench_idle_start_ns,26111
zsr_chip_metal_137,bench_page_cycles,256
zsr_chip_metal_137,bench_scan_width,16
zsr_chip_metal_137,cell_area_um2,367656
zsr_chip_metal_137,core_area_um2,2.70323e+06
zsr_chip_metal_137,die_area_um2,6.0927e+06
zsr_chip_metal_137,excepted_endpoints,186
zsr_chip_metal_137,exceptions,17
zsr_chip_metal_137,hold_slack_ns,0.061686
zsr_chip_metal_137,max_delays_ns,12
zsr_chip_metal_137,multicycles,3
zsr_chip_metal_137,page_cycles_times_width,4096
zsr_chip_metal_137,period_ns,7.299
zsr_chip_metal_137,power_mw,24.6293
zsr_chip_metal_137,setup_slack_ns,0.05087
zsr_chip_metal_137,synth_cells,12255
zsr_chip_metal_137,timed_endpoints,24835
zsr_chip_metal_137,wire_length_um,1.76081e+06
zsr_chip_power,bench_dense_page_cycles,266
zsr_chip_power,bench_idle_end_ns,65719
zsr_chip_power,bench_idle_start_ns,25720
zsr_chip_power,bench_page_cycles,256
zsr_chip_power,bench_scan_width,16
zsr_chip_power,cell_area_um2,358836
zsr_chip_power,core_area_um2,2.70323e+06
zsr_chip_power,die_area_um2,6.0927e+06
zsr_chip_power,excepted_endpoints,186
zsr_chip_power,exceptions,17
zsr_chip_power,hold_slack_ns,0.027304
zsr_chip_power,max_delays_ns,18.5
zsr_chip_power,multicycles,3
zsr_chip_power,page_cycles_times_width,4096
zsr_chip_power,period_ns,6.666
zsr_chip_power,power_mw,18.9196
zsr_chip_power,setup_slack_ns,0.42408
zsr_chip_power,synth_cells,11099
zsr_chip_power,timed_endpoints,25001
zsr_chip_power,wire_length_um,1.69181e+06
zsr_chip_power_137,bench_dense_page_cycles,266
zsr_chip_power_137,bench_idle_end_ns,66108
zsr_chip_power_137,bench_idle_start_ns,26111
zsr_chip_power_137,bench_page_cycles,256
zsr_chip_power_137,bench_scan_width,16
zsr_chip_power_137,cell_area_um2,358836
zsr_chip_power_137,core_area_um2,2.70323e+06
zsr_chip_power_137,die_area_um2,6.0927e+06
zsr_chip_power_137,excepted_endpoints,186
zsr_chip_power_137,exceptions,17
zsr_chip_power_137,hold_slack_ns,0.027304
zsr_chip_power_137,max_delays_ns,12
zsr_chip_power_137,multicycles,3
zsr_chip_power_137,page_cycles_times_width,4096
zsr_chip_power_137,period_ns,7.299
zsr_chip_power_137,power_mw,18.1796
zsr_chip_power_137,setup_slack_ns,0.42408
zsr_chip_power_137,synth_cells,11099
zsr_chip_power_137,timed_endpoints,25001
zsr_chip_power_137,wire_length_um,1.69181e+06
zsr_chip_r13,bench_dense_page_cycles,266
zsr_chip_r13,bench_idle_end_ns,66108
zsr_chip_r13,bench_idle_start_ns,26111
zsr_chip_r13,bench_page_cycles,256
zsr_chip_r13,bench_scan_width,16
zsr_chip_r13,cell_area_um2,338079
zsr_chip_r13,core_area_um2,2.70323e+06
zsr_chip_r13,die_area_um2,6.0927e+06
zsr_chip_r13,excepted_endpoints,186
zsr_chip_r13,exceptions,17
zsr_chip_r13,hold_slack_ns,0.108341
zsr_chip_r13,max_delays_ns,12
zsr_chip_r13,multicycles,3
zsr_chip_r13,page_cycles_times_width,4096
zsr_chip_r13,period_ns,7.299
zsr_chip_r13,power_mw,23.5004
zsr_chip_r13,setup_slack_ns,0.15695
zsr_chip_r13,synth_cells,12204
zsr_chip_r13,timed_endpoints,24825
zsr_chip_r13,wire_length_um,1.64859e+06
zsr_chip_spare,bench_dense_page_cycles,266
zsr_chip_spare,bench_idle_end_ns,65719
zsr_chip_spare,bench_idle_start_ns,25720
zsr_chip_spare,bench_page_cycles,256
zsr_chip_spare,bench_scan_width,16
zsr_chip_spare,cell_area_um2,367656
zsr_chip_spare,core_area_um2,2.70323e+06
zsr_chip_spare,die_area_um2,6.0927e+06
zsr_chip_spare,excepted_endpoints,186
zsr_chip_spare,exceptions,17
zsr_chip_spare,hold_slack_ns,0.061686
zsr_chip_spare,max_delays_ns,18.5
zsr_chip_spare,multicycles,3
zsr_chip_spare,page_cycles_times_width,4096
zsr_chip_spare,period_ns,6.666
zsr_chip_spare,power_mw,25.6986
zsr_chip_spare,setup_slack_ns,0.05087
zsr_chip_spare,synth_cells,12248
zsr_chip_spare,timed_endpoints,24825
zsr_chip_spare,wire_length_um,1.75616e+06
