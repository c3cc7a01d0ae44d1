# Release 1.7's changed units: the mutants of the chip bench drawn over the units that the power
# patches and the output register's patch change (link FIFO, page writer, input and output banks,
# run length coder, core), every other unit but the top (which the command draws from always)
# simulated as written. Run with --only mutants; the whole release is judged by zsr_chip_power.
include = ["signoff/zsr_chip_power.toml"]
name = "zsr_chip_power_units"

[[mutants.keep]]
module = "synchronizer"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "reset_sync"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "reset_release"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "clock_mux"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "scan_out_mux"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "sram_256x64"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "test_control"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "clock_divider"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "link_receiver"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "config_bank"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "scanner"
reason = "unchanged since release 1.5"

[[mutants.keep]]
module = "compactor"
reason = "unchanged since release 1.5"


# The data clock watch binds into sram_256x64, which stays whole here alone, so its run is added to
# this draw and left out of the release's own.
[[extra_bench]]
top = "zsr_chip_tb"
files = ["build/r16/source/tb/zsr_model_pkg.sv", "build/r16/source/tb/zsr_chip_tb.sv", "build/r16/source/tb/clock_gate_watch.sv",
         "build/r16/source/tb/reset_bypass_watch.sv", "build/r16/source/tb/data_clock_watch.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=test_mode +revision=2 +watches +data_watch"]
