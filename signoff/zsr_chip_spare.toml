# Release 1.5's base: the 150 MHz part laid out again from release 1.2's function with the chip's
# revision on tie cells and clusters of spare cells, timed as the grade is
include = ["signoff/zsr_chip_150.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/spare/design.json"
patience = 3

[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# modes, the functional one at the grade's core period
[[mode]]
name = "func"
sdc = ["sdc/func.sdc", "sdc/pad_load.sdc"]
vars = { ZSR_CORE_PERIOD = "6.666" }

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc", "sdc/pad_load.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc", "sdc/pad_load.sdc"]

[files]
synth = "$build/spare/synth/zsr_chip.v"
def = "$build/spare/layout/final.def"
gds = "$build/spare/gds/zsr_chip.gds"

# shift guard bench on the base's copy, as in release 1.2's configuration
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/spare/source/tb/zsr_model_pkg.sv", "build/spare/source/tb/zsr_chip_tb.sv", "build/spare/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]

# the base's spare map, rebuilt by make spare-map and kept for the metal changes to come
[[rebuilt]]
committed = "handoff/spare-base/spare_map.tsv"
built = "$build/spare/spare_map/spare_map.tsv"

[[rebuilt]]
committed = "handoff/spare-base/spare_map.png"
built = "$build/spare/spare_map/spare_map.png"
