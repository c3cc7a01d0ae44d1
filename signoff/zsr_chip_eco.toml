include = ["signoff/zsr_chip.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/design.json"
patience = 3

# The ECO's netlist, layout and GDS, built from the patched copy of the sources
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
