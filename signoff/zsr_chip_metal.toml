# Release 1.5's metal-only ECO at 150 MHz: the frame restart and revision 1, made from the base's
# spare cells on its metal and via layers alone, timed as the grade is
include = ["signoff/zsr_chip_150.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/metal/design.json"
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

# the ECO's patched sources synthesized, and the layout that the metal change made
[files]
synth = "$build/metal/synth/zsr_chip.v"
def = "$build/metal/layout/final.def"
gds = "$build/metal/gds/zsr_chip.gds"

# shift guard bench on the ECO's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/metal/source/tb/zsr_model_pkg.sv", "build/metal/source/tb/zsr_chip_tb.sv", "build/metal/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]

# the frame restart's runs, one for each edge of the specification's table, on the ECO's copy
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/metal/source/tb/zsr_model_pkg.sv", "build/metal/source/tb/zsr_chip_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=restart_plain", "+test=restart_twice", "+test=restart_link_reset", "+test=restart_core_reset", "+test=restart_mid_frame", "+test=restart_cont", "+test=restart_burst", "+test=restart_overrun"]

# The ECO changes metal and vias only. A metal change may move a spare flop's clock pin to another
# leaf, which adds a sink there, so the plan leaves the clock tree out. This one uses a spare flop
# that the base already hangs on a page writer leaf, so no sink changes and the tree is held too.
[frozen]
start = "$build/spare/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the base: only metal and via layers may change"

# Bounds from the edit list (make metal-layout, edits.tsv), set before the first sign-off run of the
# ECO: 19 spares and 10 cells rewired, none added, removed, moved or resized, and 72 nets routed
# again: 19 added, 39 changed, and 14 whose wires covered a used spare's pin.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 72

# the ECO's hand-off views, rebuilt by make metal-handoff and copied by make metal-handoff-update
[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip.lef"
built = "$build/metal/handoff/zsr_chip.lef"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_slow.lib"
built = "$build/metal/handoff/zsr_chip_slow.lib"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_typical.lib"
built = "$build/metal/handoff/zsr_chip_typical.lib"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_fast.lib"
built = "$build/metal/handoff/zsr_chip_fast.lib"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_func.sdc"
built = "$build/metal/handoff/zsr_chip_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_capture.sdc"
built = "$build/metal/handoff/zsr_chip_capture.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/zsr_chip_shift.sdc"
built = "$build/metal/handoff/zsr_chip_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/scan_chains.txt"
built = "$build/metal/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.5/scan_chains.def"
built = "$build/metal/handoff/scan_chains.def"

[[rebuilt]]
committed = "handoff/release-1.5/ir_func_VDD.png"
built = "$build/metal/handoff/ir_func_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.5/ir_func_VDD.tsv"
built = "$build/metal/handoff/ir_func_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.5/ir_func_VSS.png"
built = "$build/metal/handoff/ir_func_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.5/ir_func_VSS.tsv"
built = "$build/metal/handoff/ir_func_VSS.tsv"

[[rebuilt]]
committed = "handoff/release-1.5/ir_shift_VDD.png"
built = "$build/metal/handoff/ir_shift_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.5/ir_shift_VDD.tsv"
built = "$build/metal/handoff/ir_shift_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.5/ir_shift_VSS.png"
built = "$build/metal/handoff/ir_shift_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.5/ir_shift_VSS.tsv"
built = "$build/metal/handoff/ir_shift_VSS.tsv"

[[rebuilt]]
committed = "handoff/release-1.5/spare_map.tsv"
built = "$build/metal/spare_map/spare_map.tsv"

[[rebuilt]]
committed = "handoff/release-1.5/spare_map.png"
built = "$build/metal/spare_map/spare_map.png"

[[rebuilt]]
committed = "handoff/release-1.5/mask_layers.txt"
built = "$build/metal/handoff/mask_layers.txt"
