include = ["signoff/zsr_chip.limits.toml", "signoff/zsr_chip_common.toml"]
design = "design.json"
patience = 3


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
synth = "$build/synth/zsr_chip.v"
def = "$build/layout/final.def"
gds = "$build/gds/zsr_chip.gds"

# faults
[[fault]]
patch = "tests/faults/output_launch_phase.patch"
fails = "slack:output_setup/func/slow_1p08V_125C"

# The crossing faults need only the netlist, so their build synthesizes the patched RTL and writes it
# as an unplaced DEF in place of the layout.
[[fault]]
patch = "tests/faults/synchronizer_one_stage.patch"
build = "make synth && openroad -exit -no_init tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/host_ready"

[[fault]]
patch = "tests/faults/fifo_raw_pointer.patch"
build = "make synth && openroad -exit -no_init tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/u_core/u_link_fifo/write_gray"

[[fault]]
patch = "tests/faults/divider_raw_reset.patch"
build = "make synth && openroad -exit -no_init tests/faults/netlist_def.tcl"
fails = "crossings:reset/rst_n"

[[fault]]
patch = "tests/faults/output_wrong_phase.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/crc_bit_dropped.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/compactor_partial_line.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/scanner_read_gap.patch"
fails = "bench:run/test=workload"

# hand-off views, rebuilt by make handoff and copied by make handoff-update
[[rebuilt]]
committed = "handoff/zsr_chip.lef"
built = "$build/handoff/zsr_chip.lef"

[[rebuilt]]
committed = "handoff/zsr_chip_slow.lib"
built = "$build/handoff/zsr_chip_slow.lib"

[[rebuilt]]
committed = "handoff/zsr_chip_typical.lib"
built = "$build/handoff/zsr_chip_typical.lib"

[[rebuilt]]
committed = "handoff/zsr_chip_fast.lib"
built = "$build/handoff/zsr_chip_fast.lib"

[[rebuilt]]
committed = "handoff/zsr_chip_func.sdc"
built = "$build/handoff/zsr_chip_func.sdc"

[[rebuilt]]
committed = "handoff/zsr_chip_capture.sdc"
built = "$build/handoff/zsr_chip_capture.sdc"

[[rebuilt]]
committed = "handoff/zsr_chip_shift.sdc"
built = "$build/handoff/zsr_chip_shift.sdc"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "$build/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/scan_chains.def"
built = "$build/handoff/scan_chains.def"

[[rebuilt]]
committed = "handoff/ir_func_VDD.png"
built = "$build/handoff/ir_func_VDD.png"

[[rebuilt]]
committed = "handoff/ir_func_VSS.png"
built = "$build/handoff/ir_func_VSS.png"

[[rebuilt]]
committed = "handoff/ir_shift_VDD.png"
built = "$build/handoff/ir_shift_VDD.png"

[[rebuilt]]
committed = "handoff/ir_shift_VSS.png"
built = "$build/handoff/ir_shift_VSS.png"

[[rebuilt]]
committed = "handoff/ir_func_VDD.tsv"
built = "$build/handoff/ir_func_VDD.tsv"

[[rebuilt]]
committed = "handoff/ir_func_VSS.tsv"
built = "$build/handoff/ir_func_VSS.tsv"

[[rebuilt]]
committed = "handoff/ir_shift_VDD.tsv"
built = "$build/handoff/ir_shift_VDD.tsv"

[[rebuilt]]
committed = "handoff/ir_shift_VSS.tsv"
built = "$build/handoff/ir_shift_VSS.tsv"

# shift guard bench
# The chip bench again, with a watch bound into every SRAM macro that fails on A_MEN high in shift
# or on a word changed by it. The watch reaches inside the design, which the chip bench must not,
# so this bench stands apart and runs only in the mutant and coverage checks.
[[extra_bench]]
top = "zsr_chip_tb"
files = ["tb/zsr_model_pkg.sv", "tb/zsr_chip_tb.sv", "tb/sram_shift_probe.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_guard"]
