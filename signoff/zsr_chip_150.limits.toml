# Rawlinsa-ZSR limits, 150 MHz speed grade
# The chip of the 137 MHz part with the core clock at 150 MHz and the output
# forwarded at half of it. Pads, board, tester, link and every other bar of the
# specification are those of the 137 MHz part.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The specification allows 2% at 1.25 times the workload's power. Static drop
# scales with current, so the bar at the workload's own power is 2% / 1.25.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks: 150 MHz core, output forwarded at 75 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.666

[[timing.clock]]
name = ["out_clk*"]
modes = ["func"]
period_ns = 13.332

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["test_clk"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# link and output interfaces
[[timing.port]]
name = ["link_data*", "link_frame"]
modes = ["func"]
input_ns = [1.0, 4.0]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 6.5]

# tester
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 1.0]

# board
[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000.0

# page throughput
[[goal]]
figure = "page_cycles_times_width"
value = "bench_page_cycles * bench_scan_width"
max = 4096

# outline: the 137 MHz part's square die around a core at 50% starting
# utilization, set by the pad ring
[[goal]]
figure = "die_area_um2"
max = 6150000
