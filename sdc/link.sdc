# Link and host interfaces, reset and crossings in the functional mode

# link lanes
set lanes [get_ports {link_data[*] link_frame}]
set_input_delay -clock link_clk -max 4.0 $lanes
set_input_delay -clock link_clk -min 1.0 $lanes

# The host samples one out_clk period after the core edge that makes out_clk rise. Every core_clk
# path to these pins starts at the coder's output register, which loads and clears only on that
# phase, in a core reset too, as the bench asserts; its asynchronous clear is the chip reset, which
# only rst_n at the pin asserts. Setup therefore spans two core periods.
set host_outputs [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 6.5 $host_outputs
set_output_delay -clock out_clk -min 0.0 $host_outputs
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $host_outputs
# Hold goes back to the launching edge itself, one core period before the default hold edge.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $host_outputs

# host_ready and rst_n come at any time and pass through synchronizers. The bound keeps their wires
# short, and hold has no meaning for them.
set asynchronous_inputs [get_ports {host_ready rst_n}]
set_max_delay -ignore_clock_latency 5.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# link_hold is sampled by the front-end in its own time, with eight link cycles allowed to see it.
# The bound keeps its register near the pad, and hold has no meaning.
set_max_delay -ignore_clock_latency 7.0 -to [get_ports link_hold]
set_false_path -hold -to [get_ports link_hold]

# The link FIFO crosses on Gray pointers through synchronizers, and the soft reset request and its
# acknowledgment through synchronizers. Data and pointers must settle within the faster period so
# that a pointer never runs ahead of its word; hold between unrelated clocks has no meaning. The
# bound is the faster period rounded down to half a nanosecond: 7.0 ns at 137 MHz, 6.5 ns at 150 MHz.
set crossing_bound [expr {floor(2.0 * min($core_period, 10.0)) / 2.0}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
