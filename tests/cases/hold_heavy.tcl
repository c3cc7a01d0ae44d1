# A placed layout in which a tenth of the standard-cell area carries hold repair's names
read_db $::env(GOOD_DB)
set cells {}
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set total [expr {$total + $area}]
  lappend cells [list $inst $area]
}
set renamed 0.0
set index 0
foreach item $cells {
  if {$renamed >= 0.10 * $total} break
  lassign $item inst area
  $inst rename "hold_case/hold[incr index]"
  set renamed [expr {$renamed + $area}]
}
puts [format "renamed %d cells, %.1f of %.1f um2" $index $renamed $total]
write_db $::env(BAD_DB)
