# Scan group balance of zsr_chip, held against a placed or final DEF
#
# openroad -exit -no_init scripts/check_scan_groups.tcl with CHECK_DEF, the DEF to check, and
# CHECK_SPARES, a file that names the unused spare flops one a line (unset or empty without spares).
# A group is the set of scan flops whose clock gates share one scan enable, a register-level gate
# counting as the group gate above it. Each of the four groups
# must hold a quarter of the scan flops within 5%. Unused spare flops stay out of the count.
# Exits 1 on any failure.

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

# A scan flop is on a chain unless its SCD and SCE are both tied or undriven and its Q reaches no
# SCD, all seen through buffers and inverters.
proc tied {inst pin} {
  set driver [source_of [[$inst findITerm $pin] getNet]]
  expr {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]}
}

proc on_chain {inst} {
  if {![tied $inst SCD] || ![tied $inst SCE]} {
    return 1
  }
  set pending [list [[$inst findITerm Q] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
      }
      set reader [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$reader getMaster] getName]]} continue
      foreach output [$reader getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
  return 0
}

# unused spare flops
set spares {}
set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
if {$spare_list ne ""} {
  set stream [open $spare_list]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      dict set spares [string trim $line] 1
    }
  }
  close $stream
}

set failures 0
foreach name [dict keys $spares] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL spare list names $name, which is not in the layout"
    incr failures
  } elseif {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    puts "FAIL spare list names $name, a [[$inst getMaster] getName] and no scan flop"
    incr failures
  }
}

set groups {}
set gates {}
set loose {}
set unused {}
set total 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set listed [dict exists $spares $name]
  if {[on_chain $inst]} {
    if {$listed} {
      puts "FAIL spare flop $name is on a scan chain and in the spare list, counted twice"
      incr failures
    }
  } elseif {$listed} {
    lappend unused $name
    continue
  } else {
    puts "FAIL scan flop $name is on no scan chain and left out of the spare list"
    incr failures
  }
  incr total
  set gate [source_of [[$inst findITerm CLK] getNet]]
  if {$gate eq "NULL" || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    lappend loose [$inst getName]
    continue
  }
  # A register-level gate below a group gate counts in the group gate's group.
  set upper [source_of [[$gate findITerm CLK] getNet]]
  if {$upper ne "NULL" && [string match sg13g2_slgcp_* [[$upper getMaster] getName]]} {
    set gate $upper
  }
  set enable [source_of [[$gate findITerm SCE] getNet]]
  set key [expr {$enable eq "NULL" ? "undriven" : [$enable getName]}]
  dict incr groups $key
  dict set gates $key [$gate getName] 1
}

if {$spare_list ne ""} {
  puts "unused spare flops: [llength $unused]: [lsort $unused]"
}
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
