# Candidate netlist for the equivalence check, with each scan group's clone of a unit clock gate
# folded back into the unit's gate
#
# eqcheck pairs each unit gate with the RTL's but finds no relation for the clones' latches, which
# power up free, and so leaves the registers behind them unproved. A clone is folded only if it is
# a true copy in the functional mode: the same cell, the same clock and GATE sources as its unit
# gate, and an SCE that test_mode low holds low.
source flow/settings.tcl
read_db $::env(ZSR_EQ_DB)
set block [ord::get_db_block]

# The driver of a net through buffers and inverter pairs, or NULL behind an odd count of inverters
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [expr {$inverted ? "NULL" : $driver}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set test_mode [[[$block findInst pad_test_mode] findITerm p2c] getNet]
set folded 0
foreach clone [$block getInsts] {
  if {![regexp {^u_core/u_(\w+)_group\d_gate/u_cell$} [$clone getName] -> unit]} continue
  set gate [$block findInst u_core/u_${unit}_gate/u_cell]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne [[$clone getMaster] getName]} {
    error "[$clone getName] is no copy of a unit gate"
  }
  foreach pin {CLK GATE} {
    # One net is one source, whatever logic drives it.
    if {[[$gate findITerm $pin] getNet] eq [[$clone findITerm $pin] getNet]} continue
    set origin [source_of [[$gate findITerm $pin] getNet]]
    if {$origin eq "NULL" || [source_of [[$clone findITerm $pin] getNet]] ne $origin} {
      error "[$clone getName]/$pin has another source than [$gate getName]/$pin"
    }
  }

  # The group enable is an AND with test_mode.
  set enable_pin [source_of [[$clone findITerm SCE] getNet]]
  if {$enable_pin eq "NULL"} {
    error "[$clone getName]/SCE has no plain source"
  }
  set enable [$enable_pin getInst]
  set inputs [lmap iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} { source_of [$iterm getNet] } else { continue }
  }]
  if {![string match sg13g2_and2_* [[$enable getMaster] getName]] || [source_of $test_mode] ni $inputs} {
    error "[$clone getName]/SCE is not held low by test_mode"
  }

  set target [[$gate findITerm GCLK] getNet]
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $clone} continue
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $clone
  incr folded
}

# A register-level gate's clone for another group is folded once the unit clones are: it must then
# share its CLK net with the gate it copies and take GATE and SCE from the same sources.
foreach clone [$block getInsts] {
  if {![regexp {^(u_core/.+)_group\d/u_cell$} [$clone getName] -> base]} continue
  set gate [$block findInst $base/u_cell]
  if {$gate eq "NULL" || [[$gate getMaster] getName] ne [[$clone getMaster] getName]} {
    error "[$clone getName] is no copy of a register-level gate"
  }
  if {[[$gate findITerm CLK] getNet] ne [[$clone findITerm CLK] getNet]} {
    set origin [source_of [[$gate findITerm CLK] getNet]]
    if {$origin eq "NULL" || [source_of [[$clone findITerm CLK] getNet]] ne $origin} {
      error "[$clone getName]/CLK has another source than [$gate getName]/CLK"
    }
  }
  foreach pin {GATE SCE} {
    if {[[$gate findITerm $pin] getNet] eq [[$clone findITerm $pin] getNet]} continue
    set origin [source_of [[$gate findITerm $pin] getNet]]
    if {$origin eq "NULL" || [source_of [[$clone findITerm $pin] getNet]] ne $origin} {
      error "[$clone getName]/$pin has another source than [$gate getName]/$pin"
    }
  }
  set target [[$gate findITerm GCLK] getNet]
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $clone} continue
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $clone
  incr folded
}
puts "folded $folded clock gate clones"

if {[info exists ::env(ZSR_EQ_ENABLE_FORM)] && $::env(ZSR_EQ_ENABLE_FORM)} {
  source tools/eqcheck_enable_form.tcl
}

write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers] $::env(ZSR_EQ_NETLIST)
