# Release 1.6 at 150 MHz: a new base of the die with release 1.5's function, its power changes and
# revision 2, timed as the grade is
include = ["signoff/zsr_chip_150.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/power/design.json"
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
synth = "$build/r16/synth/zsr_chip.v"
def = "$build/r16/layout/final.def"
gds = "$build/r16/gds/zsr_chip.gds"

# shift guard bench on release 1.6's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv", "build/r16/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard +revision=2"]

# the frame restart's runs on release 1.6's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart_plain +revision=2", "+test=restart_twice +revision=2", "+test=restart_link_reset +revision=2",
            "+test=restart_core_reset +revision=2", "+test=restart_mid_frame +revision=2", "+test=restart_cont +revision=2",
            "+test=restart_burst +revision=2", "+test=restart_overrun +revision=2"]
