# Release 1.7 at 150 MHz: a base of the die with release 1.5's function, its power changes, the
# output register's clear at the out_clk phase and revision 2, timed as the grade is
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

# shift guard bench on release 1.7's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv", "build/r16/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard +revision=2"]

# the frame restart's runs on release 1.7's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart_plain +revision=2", "+test=restart_twice +revision=2", "+test=restart_link_reset +revision=2",
            "+test=restart_core_reset +revision=2", "+test=restart_mid_frame +revision=2", "+test=restart_cont +revision=2",
            "+test=restart_burst +revision=2", "+test=restart_overrun +revision=2"]

# the release's own runs: writes to the addresses beside SOFT_RESET, frames of 2 and 65 pages with a
# page after the last, both input pages in capture, and core resets at both phases of out_clk with no
# exemption in the output phase check, with the clock watches in the macros and clock gates between
# frames, and the reset watch bound too
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv", "build/r16/source/tb/sram_clock_probe.sv",
         "build/r16/source/tb/clock_gate_watch.sv", "build/r16/source/tb/reset_bypass_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=config_alias +revision=2", "+test=frame_end +revision=2", "+test=capture_pages +revision=2",
            "+test=core_reset_phase +revision=2"]

# release 1.5's test mode run again with the watches: the new gates open in shift, the unit gates
# staggered and the reset synchronizers bypassed in the test modes
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv", "build/r16/source/tb/clock_gate_watch.sv",
         "build/r16/source/tb/reset_bypass_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_mode +revision=2 +watches"]

# the base's hand-off views at 150 MHz, its spare map, clock tree report and power breakdown,
# rebuilt by make r16-handoff, r16-map, r16-clock-report and r16-breakdown and copied by make r16-handoff-update
[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip.lef"
built = "$build/r16/handoff/zsr_chip.lef"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_slow.lib"
built = "$build/r16/handoff/zsr_chip_slow.lib"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_typical.lib"
built = "$build/r16/handoff/zsr_chip_typical.lib"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_fast.lib"
built = "$build/r16/handoff/zsr_chip_fast.lib"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_func.sdc"
built = "$build/r16/handoff/zsr_chip_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_capture.sdc"
built = "$build/r16/handoff/zsr_chip_capture.sdc"

[[rebuilt]]
committed = "handoff/release-1.7/zsr_chip_shift.sdc"
built = "$build/r16/handoff/zsr_chip_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.7/scan_chains.txt"
built = "$build/r16/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.7/scan_chains.def"
built = "$build/r16/handoff/scan_chains.def"

[[rebuilt]]
committed = "handoff/release-1.7/ir_func_VDD.png"
built = "$build/r16/handoff/ir_func_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.7/ir_func_VDD.tsv"
built = "$build/r16/handoff/ir_func_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/ir_func_VSS.png"
built = "$build/r16/handoff/ir_func_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.7/ir_func_VSS.tsv"
built = "$build/r16/handoff/ir_func_VSS.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/ir_shift_VDD.png"
built = "$build/r16/handoff/ir_shift_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.7/ir_shift_VDD.tsv"
built = "$build/r16/handoff/ir_shift_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/ir_shift_VSS.png"
built = "$build/r16/handoff/ir_shift_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.7/ir_shift_VSS.tsv"
built = "$build/r16/handoff/ir_shift_VSS.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/spare_map.tsv"
built = "$build/r16/spare_map/spare_map.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/spare_map.png"
built = "$build/r16/spare_map/spare_map.png"

[[rebuilt]]
committed = "handoff/release-1.7/clock_tree.rpt"
built = "$build/r16/layout/clock_tree.rpt"

[[rebuilt]]
committed = "handoff/release-1.7/power_floor.tsv"
built = "$build/r16/power/breakdown/floor.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/power_units.tsv"
built = "$build/r16/power/breakdown/units.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/power_classes.tsv"
built = "$build/r16/power/breakdown/classes.tsv"

[[rebuilt]]
committed = "handoff/release-1.7/gate_share.tsv"
built = "$build/r16/power/gate_share.tsv"
