# Release 1.6's final netlist in enable form, with revision 1, for the equivalence check against
# release 1.5's ECO RTL
#
# Sourced by tools/eqcheck_unclone.tcl (ZSR_EQ_ENABLE_FORM=1) once the scan groups' gate clones are
# folded. Release 1.5 has none of the 23 gates that release 1.6 adds (four SRAM page gates and 19
# register-level gates), so the checker finds no partner for the registers behind them. This copy
# takes each new gate out by the rule that makes the two designs comparable cycle by cycle:
#
# - A latch-based gate passes a rising clock edge exactly when GATE or SCE was high before it (the
#   latch is open while the clock is low; the gating checks of the timing views hold that). A
#   register behind it therefore loads in the same cycles as a register on the gate's own clock
#   whose D is a hold multiplexer selected by GATE or SCE. Each such register is moved to the gate's
#   clock net and given that multiplexer.
# - The kit's SRAM model does nothing on an edge while A_MEN is low (no write, no read, A_DOUT
#   held). A macro behind the gate is therefore the same as one on the gate's clock whose A_MEN is
#   ANDed with GATE or SCE. The checker then compares A_MEN with release 1.5's, which holds only if
#   every access of release 1.5 falls in a cycle in which the gate is open.
#
# Revision 1 is set as a revision change is made on the die, by metal: the revision bits' nets move
# from the revision tie cells to their partners of the other value.
#
# A scan lockup latch behind a new gate, which feeds only scan data inputs (through buffers and
# inverters), moves to the gate's clock
# as it is. Anything else behind a new gate, an odd count of inverters on its tree, a missing gate, partner or
# pin stops the script.

set new_gate_patterns {
  {^u_core/u_(input|output)_bank/u_page[01]_clock_gate/u_cell$}
  {^u_core/u_link_fifo/g_word\\\[[0-7]\\\]\.u_word_gate/u_cell$}
  {^u_core/u_page_writer/u_in_word_gate/u_cell$}
  {^u_core/u_page_writer/g_slot\\\[[0-7]\\\]\.u_slot_gate/u_cell$}
  {^u_core/u_page_writer/g_record\\\[[01]\\\]\.u_record_gate/u_cell$}
}
set new_gate_count 23

# The check's own test puts in one fault (ZSR_EQ_ENABLE_FORM_FAULT), each of which the checker must
# find: keep_revision leaves revision 2, open_gate holds the input word's gate open, wrong_page gives
# one macro of input page 0 the enable of page 1's gate.
set fault [expr {[info exists ::env(ZSR_EQ_ENABLE_FORM_FAULT)] ? $::env(ZSR_EQ_ENABLE_FORM_FAULT) : ""}]
if {$fault ni {"" keep_revision open_gate wrong_page}} {
  error "enable form: no fault $fault"
}
set db [ord::get_db]

proc enable_form_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "enable form: no cell $name"
  }
  return $master
}

proc enable_form_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "enable form: net $name exists"
  }
  return $net
}

proc enable_form_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "enable form: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc enable_form_move {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}

# The new gates, each once
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  foreach pattern $new_gate_patterns {
    if {[regexp $pattern [$inst getName]]} {
      lappend gates $inst
      break
    }
  }
}
if {[llength $gates] != $new_gate_count} {
  error "enable form: [llength $gates] new gates found, $new_gate_count expected"
}

set registers 0
set macros 0
set latches 0
set index 0
foreach gate $gates {
  set clock [[enable_form_pin $gate CLK] getNet]
  set enable_net [enable_form_net eqform_enable_$index]
  set or [odb::dbInst_create $block [enable_form_master sg13g2_or2_1] eqform_enable_$index]
  [enable_form_pin $or A] connect [[enable_form_pin $gate GATE] getNet]
  [enable_form_pin $or B] connect [[enable_form_pin $gate SCE] getNet]
  [enable_form_pin $or X] connect $enable_net
  set gate_enable([$gate getName]) $enable_net
  if {$fault eq "open_gate" && [string match */u_in_word_gate/u_cell [$gate getName]]} {
    [enable_form_pin $or B] disconnect
    set tie [odb::dbInst_create $block [enable_form_master sg13g2_tiehi] eqform_fault]
    [enable_form_pin $tie L_HI] connect [enable_form_net eqform_fault]
    [enable_form_pin $or B] connect [$block findNet eqform_fault]
    puts "enable form: fault open_gate on [$gate getName]"
  }

  # The sinks of the gate's tree, through buffers and delay cells
  set sinks {}
  set nets [list [list [[enable_form_pin $gate GCLK] getNet] 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set output [[enable_form_pin $inst [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]]
        }
      } else {
        if {$inverted} {
          error "enable form: [$inst getName]/[[$iterm getMTerm] getName] is behind an odd count of inverters of [$gate getName]"
        }
        lappend sinks $iterm
      }
    }
  }

  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
      # hold multiplexer: A0 the register's own Q, A1 its D, S the gate's enable
      set q [enable_form_pin $inst Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [enable_form_net eqform_q_$registers]
      }
      set d [enable_form_pin $inst D]
      if {[$d getNet] eq "NULL"} {
        error "enable form: [$inst getName]/D is unconnected"
      }
      set mux [odb::dbInst_create $block [enable_form_master sg13g2_mux2_1] eqform_hold_$registers]
      set mux_out [enable_form_net eqform_hold_$registers]
      [enable_form_pin $mux A0] connect [$q getNet]
      [enable_form_pin $mux A1] connect [$d getNet]
      [enable_form_pin $mux S] connect $enable_net
      [enable_form_pin $mux X] connect $mux_out
      enable_form_move $d $mux_out
      enable_form_move $iterm $clock
      incr registers
    } elseif {[string match RM_IHPSG13_1P_* $master] && $pin eq "A_CLK"} {
      set men [enable_form_pin $inst A_MEN]
      set and [odb::dbInst_create $block [enable_form_master sg13g2_and2_1] eqform_men_$macros]
      set and_out [enable_form_net eqform_men_$macros]
      [enable_form_pin $and A] connect [$men getNet]
      [enable_form_pin $and B] connect $enable_net
      [enable_form_pin $and X] connect $and_out
      enable_form_move $men $and_out
      set macro_and([$inst getName]) $and
      enable_form_move $iterm $clock
      incr macros
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "GATE_N"} {
      # A scan lockup latch feeds only scan data inputs, which scan_en low leaves unread: it moves
      # to the gate's clock as it is.
      set outs [list [[enable_form_pin $inst Q] getNet]]
      while {[llength $outs]} {
        set outs [lassign $outs net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_master [[[$load getInst] getMaster] getName]
          if {[regexp {^sg13g2_(buf|dlygate)} $load_master]} {
            lappend outs [[enable_form_pin [$load getInst] X] getNet]
          } elseif {[string match sg13g2_inv_* $load_master]} {
            lappend outs [[enable_form_pin [$load getInst] Y] getNet]
          } elseif {[[$load getMTerm] getName] ne "SCD"} {
            error "enable form: lockup latch [$inst getName] behind [$gate getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
      enable_form_move $iterm $clock
      incr latches
    } else {
      error "enable form: [$inst getName]/$pin ($master) behind [$gate getName] is neither a register's clock nor a macro's A_CLK"
    }
  }
  incr index
}

if {$fault eq "wrong_page"} {
  set and $macro_and(u_core/u_input_bank/u_page0_sram0/u_macro)
  [enable_form_pin $and B] disconnect
  [enable_form_pin $and B] connect $gate_enable(u_core/u_input_bank/u_page1_clock_gate/u_cell)
  puts "enable form: fault wrong_page on u_core/u_input_bank/u_page0_sram0/u_macro"
}

# Revision 1: bit 0 from its tie-high partner, bit 1 from its tie-low partner
if {$fault eq "keep_revision"} {
  puts "enable form: fault keep_revision"
}
foreach {bit from to pin_from pin_to} {0 sg13g2_tielo sg13g2_tiehi L_LO L_HI 1 sg13g2_tiehi sg13g2_tielo L_HI L_LO} {
  set tie [$block findInst u_core/u_revision_$bit]
  set partner [$block findInst spare_revision_$bit]
  if {$tie eq "NULL" || $partner eq "NULL" || [[$tie getMaster] getName] ne $from || [[$partner getMaster] getName] ne $to} {
    error "enable form: revision bit $bit is not a $from with a $to partner"
  }
  set net [[enable_form_pin $tie $pin_from] getNet]
  if {$net eq "NULL" || [[enable_form_pin $partner $pin_to] getNet] ne "NULL"} {
    error "enable form: revision bit $bit's tie is unconnected or its partner is in use"
  }
  if {$fault eq "keep_revision"} continue
  $tie setDoNotTouch 0
  $partner setDoNotTouch 0
  [enable_form_pin $tie $pin_from] disconnect
  [enable_form_pin $partner $pin_to] connect $net
}

puts "enable form: $index new gates taken out, $registers registers given a hold multiplexer, $macros macros' A_MEN gated, $latches scan lockup latches moved, revision set to 1"
