# The 150 MHz speed grade: release 1.2's function laid out from its sources with a 6.666 ns core
# clock, timed as release 1.3 is, on the kit's standard-cell Liberty at every corner and with the bond
# pads' load in every mode
include = ["signoff/zsr_chip_150.limits.toml", "signoff/zsr_chip_common.toml"]
design = "grade150/design.json"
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
synth = "$build/g150/synth/zsr_chip.v"
def = "$build/g150/layout/final.def"
gds = "$build/g150/gds/zsr_chip.gds"

# shift guard bench on the patched copy, as in release 1.2's configuration
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/eco/source/tb/zsr_model_pkg.sv", "build/eco/source/tb/zsr_chip_tb.sv", "build/eco/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]

# the grade's hand-off views, rebuilt by make g150-handoff and copied by make g150-handoff-update
[[rebuilt]]
committed = "handoff/grade-150/zsr_chip.lef"
built = "$build/g150/handoff/zsr_chip.lef"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_slow.lib"
built = "$build/g150/handoff/zsr_chip_slow.lib"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_typical.lib"
built = "$build/g150/handoff/zsr_chip_typical.lib"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_fast.lib"
built = "$build/g150/handoff/zsr_chip_fast.lib"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_func.sdc"
built = "$build/g150/handoff/zsr_chip_func.sdc"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_capture.sdc"
built = "$build/g150/handoff/zsr_chip_capture.sdc"

[[rebuilt]]
committed = "handoff/grade-150/zsr_chip_shift.sdc"
built = "$build/g150/handoff/zsr_chip_shift.sdc"

[[rebuilt]]
committed = "handoff/grade-150/scan_chains.txt"
built = "$build/g150/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/grade-150/scan_chains.def"
built = "$build/g150/handoff/scan_chains.def"

[[rebuilt]]
committed = "handoff/grade-150/ir_func_VDD.png"
built = "$build/g150/handoff/ir_func_VDD.png"

[[rebuilt]]
committed = "handoff/grade-150/ir_func_VSS.png"
built = "$build/g150/handoff/ir_func_VSS.png"

[[rebuilt]]
committed = "handoff/grade-150/ir_shift_VDD.png"
built = "$build/g150/handoff/ir_shift_VDD.png"

[[rebuilt]]
committed = "handoff/grade-150/ir_shift_VSS.png"
built = "$build/g150/handoff/ir_shift_VSS.png"

[[rebuilt]]
committed = "handoff/grade-150/ir_func_VDD.tsv"
built = "$build/g150/handoff/ir_func_VDD.tsv"

[[rebuilt]]
committed = "handoff/grade-150/ir_func_VSS.tsv"
built = "$build/g150/handoff/ir_func_VSS.tsv"

[[rebuilt]]
committed = "handoff/grade-150/ir_shift_VDD.tsv"
built = "$build/g150/handoff/ir_shift_VDD.tsv"

[[rebuilt]]
committed = "handoff/grade-150/ir_shift_VSS.tsv"
built = "$build/g150/handoff/ir_shift_VSS.tsv"
