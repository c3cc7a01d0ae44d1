# The synthesized netlist written flat, with one fault at the host pins planted by PHASE_CASE
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(GOOD_NETLIST)
link_design $top
set block [ord::get_db_block]

# The database keeps the brackets of flattened names escaped.
proc find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc output_flop {bit} {
  find_inst "u_core/u_run_length_coder/$bit\$_DFFE_PN0P_"
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

proc reconnect {inst pin net} {
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
}

set case $::env(PHASE_CASE)
switch $case {
  flat {
  }
  renamed {
    [output_flop out_valid] rename u_core.u_run_length_coder.out_valid_reg
    for {set bit 0} {$bit < 16} {incr bit} {
      [output_flop "out_data\[$bit\]"] rename "u_core.u_run_length_coder.out_data_reg_${bit}_"
    }
  }
  core_clear {
    # out_data[5] cleared by the core reset, as in the previous release
    set core_reset [pin_net [find_inst u_core/u_core_reset_sync/_06_] Y]
    reconnect [output_flop {out_data[5]}] RESET_B $core_reset
  }
  chip_reset_gate {
    # the chip reset gating out_data[9] ahead of its pad, beside the clear pins
    set pad [find_inst pad_out_data_9]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] planted_reset_gate]
    set gated [odb::dbNet_create $block planted_reset_gated]
    [$gate findITerm A] connect [pin_net $pad c2p]
    [$gate findITerm B] connect [pin_net [find_inst {u_core/u_chip_reset_sync/synced$_DFF_PN0_}] Q]
    [$gate findITerm X] connect $gated
    reconnect $pad c2p $gated
  }
  lost_register {
    [output_flop {out_data[12]}] rename u_core/u_run_length_coder/out_hold_12
  }
  tied {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] planted_tie]
    set low [odb::dbNet_create $block planted_low]
    [$tie findITerm L_LO] connect $low
    reconnect [find_inst pad_out_valid] c2p $low
    for {set bit 0} {$bit < 16} {incr bit} {
      reconnect [find_inst pad_out_data_$bit] c2p $low
    }
  }
  default {
    error "unknown case $case"
  }
}

write_verilog $::env(BAD_NETLIST)
