# Release 1.3: the chip of release 1.2 with its timing ECO, signed off on the kit's own standard-cell
# Liberty (revision 0.1.4, with pin capacitance ranges) at every corner. Releases 1.0 to 1.2 were
# signed off on the layout flow platform's copy (revision 0.1.3), which the configurations
# signoff/zsr_chip.toml and signoff/zsr_chip_eco.toml keep.
include = ["signoff/zsr_chip.limits.toml", "signoff/zsr_chip_common.toml"]
design = "eco/design.json"
patience = 3

[vars]
# the layout judged: r13 is release 1.3's timing ECO; -D layout=eco judges release 1.2's layout
layout = "r13"

# the kit's standard cells in place of the platform's copy; the pad cells stay as in the shared part
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]


# Modes, with the bond pads' load on every signal port, which sign-off's extraction leaves out
[[mode]]
name = "func"
sdc = ["sdc/func.sdc", "sdc/pad_load.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc", "sdc/pad_load.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc", "sdc/pad_load.sdc"]

# The function is release 1.2's: its patched sources and their netlist
[files]
synth = "$build/eco/synth/zsr_chip.v"
def = "$build/$layout/layout/final.def"
gds = "$build/$layout/gds/zsr_chip.gds"

# shift guard bench on the patched copy, as in release 1.2's configuration
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/eco/source/tb/zsr_model_pkg.sv", "build/eco/source/tb/zsr_chip_tb.sv", "build/eco/source/tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]

# The timing ECO starts from release 1.2's final layout, removes one hold cell and gives one inverter
# a larger drive. Everything else is kept: the netlist loses the cell and one net, so it is left out,
# and so are the base layers, whose fill and fillers are placed again around the two cells' sites.
[frozen]
start = "$build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
except = ["u_core/u_host_ready_sync/hold10749", "u_core/u_scanner/_2386_"]
reason = "the hold cell that the ECO removes from host_ready's path, and the inverter that it gives a larger drive on the scanner's path to output_turn"

# Bounds from the edit list, set before the first sign-off run of the ECO: one hold cell removed, one
# inverter resized (inv_1 to inv_8), which may shift to a legal site, and four nets routed again, the
# hold cell's input net, which takes its loads, its output net, which goes, and the inverter's two.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 4


# release 1.3's hand-off views, rebuilt by make r13-handoff and copied by make r13-handoff-update
[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip.lef"
built = "$build/r13/handoff/zsr_chip.lef"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_slow.lib"
built = "$build/r13/handoff/zsr_chip_slow.lib"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_typical.lib"
built = "$build/r13/handoff/zsr_chip_typical.lib"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_fast.lib"
built = "$build/r13/handoff/zsr_chip_fast.lib"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_func.sdc"
built = "$build/r13/handoff/zsr_chip_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_capture.sdc"
built = "$build/r13/handoff/zsr_chip_capture.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/zsr_chip_shift.sdc"
built = "$build/r13/handoff/zsr_chip_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/scan_chains.txt"
built = "$build/r13/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.3/scan_chains.def"
built = "$build/r13/handoff/scan_chains.def"

[[rebuilt]]
committed = "handoff/release-1.3/ir_func_VDD.png"
built = "$build/r13/handoff/ir_func_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.3/ir_func_VSS.png"
built = "$build/r13/handoff/ir_func_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.3/ir_shift_VDD.png"
built = "$build/r13/handoff/ir_shift_VDD.png"

[[rebuilt]]
committed = "handoff/release-1.3/ir_shift_VSS.png"
built = "$build/r13/handoff/ir_shift_VSS.png"

[[rebuilt]]
committed = "handoff/release-1.3/ir_func_VDD.tsv"
built = "$build/r13/handoff/ir_func_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.3/ir_func_VSS.tsv"
built = "$build/r13/handoff/ir_func_VSS.tsv"

[[rebuilt]]
committed = "handoff/release-1.3/ir_shift_VDD.tsv"
built = "$build/r13/handoff/ir_shift_VDD.tsv"

[[rebuilt]]
committed = "handoff/release-1.3/ir_shift_VSS.tsv"
built = "$build/r13/handoff/ir_shift_VSS.tsv"
