include = ["signoff/zsr_chip.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/design.json"
patience = 3

# The ECO's netlist, layout and GDS, built from the patched copy of the sources

# modes
[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[files]
synth = "$build/eco/synth/zsr_chip.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/gds/zsr_chip.gds"

# shift guard bench on the patched copy, as in the release's configuration
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/eco/source/tb/zsr_model_pkg.sv", "build/eco/source/tb/zsr_chip_tb.sv", "build/eco/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]

# The ECO starts from the release's final layout, which make rebuilds from the locked RTL.
[frozen]
start = "$build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Bounds from the netlist difference, set before the first run of the ECO: an OR for each of the 16
# compares, no cell removed or moved, and 39 nets with changed pins (16 counter bit 0 nets, 4 inverted
# threshold bit 0 nets, 16 new OR outputs, and the threshold register's output, next state and new
# stored-value nets).
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39
