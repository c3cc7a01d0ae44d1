#!/bin/sh
# Job of the equivalence check between the RTL and a netlist of the layout
# Words: the netlist's file in the job's folder, then the libraries.

netlist=$1
shift

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']
  - ['in/$netlist', 'in/ref.v.boxes', 'in/pads.v']
verilog_design1_top: zsr_chip
verilog_design2_top: zsr_chip
liberty_files: [$(echo "$@" | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, link_clk, test_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
