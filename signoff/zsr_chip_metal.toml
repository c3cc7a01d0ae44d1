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

# The ECO changes metal and vias only. The clock tree is not held: the spare flop that holds the
# pending restart moves from its cluster's leaf to a page writer leaf, a sink added to that leaf.
[frozen]
start = "$build/spare/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
