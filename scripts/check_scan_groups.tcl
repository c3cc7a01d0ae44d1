# Scan group balance of zsr_chip, held against a placed or final DEF
#
# openroad -exit -no_init scripts/check_scan_groups.tcl with CHECK_DEF, the DEF to check.
# A group is the set of scan flops whose clock gates share one scan enable. Each of the four groups
# must hold a quarter of the scan flops within 5%. Exits 1 on any failure.

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set group_count 4
set tolerance 0.05

# The driver of a net, looking through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set groups {}
set gates {}
set loose {}
set total 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  incr total
  set gate [source_of [[$inst findITerm CLK] getNet]]
  if {$gate eq "NULL" || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    lappend loose [$inst getName]
    continue
  }
  set enable [source_of [[$gate findITerm SCE] getNet]]
  set key [expr {$enable eq "NULL" ? "undriven" : [$enable getName]}]
  dict incr groups $key
  dict set gates $key [$gate getName] 1
}

set failures 0
if {[llength $loose]} {
  puts "FAIL [llength $loose] scan flops have no clock gate ahead of them, such as [lindex $loose 0]"
  incr failures
}
if {[dict size $groups] != $group_count} {
  puts "FAIL [dict size $groups] scan groups, planned $group_count"
  incr failures
}

set quarter [expr {double($total) / $group_count}]
puts [format "%d scan flops, a quarter is %.1f, allowed %.0f to %.0f" $total $quarter \
  [expr {ceil($quarter * (1 - $tolerance))}] [expr {floor($quarter * (1 + $tolerance))}]]
foreach key [lsort [dict keys $groups]] {
  set count [dict get $groups $key]
  set deviation [expr {($count - $quarter) / $quarter}]
  set verdict PASS
  if {abs($deviation) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts [format "%s group on %-34s %5d flops %+6.1f%% behind %d gates" $verdict $key $count \
    [expr {100 * $deviation}] [dict size [dict get $gates $key]]]
}

if {$failures} {
  puts "scan group check: $failures failed"
  exit 1
}
puts "scan group check: all passed"
exit 0
