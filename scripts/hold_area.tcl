# Share of standard-cell area taken by hold buffers, which hold repair names hold<N>
set limit_pct 8.0
read_db $::env(HOLD_DB)

set total 0.0
set hold 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set total [expr {$total + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
  }
}
if {$total <= 0.0} {
  puts "FAIL no standard cells in $::env(HOLD_DB)"
  exit 1
}
set share [expr {100.0 * $hold / $total}]
set verdict [expr {$share < $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s hold buffers in %s: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f %% (limit %.0f %%)" \
  $verdict [file tail $::env(HOLD_DB)] $count $hold $total $share $limit_pct]
set report [open $::env(HOLD_REPORT) w]
puts $report "database\thold_cells\thold_area_um2\tcell_area_um2\thold_pct\tlimit_pct"
puts $report [format "%s\t%d\t%.1f\t%.1f\t%.2f\t%.0f" $::env(HOLD_DB) $count $hold $total $share $limit_pct]
close $report
if {$verdict ne "PASS"} {
  exit 1
}
