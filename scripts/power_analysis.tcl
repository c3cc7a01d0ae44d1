# Power by instance class and by instance at the slow corner, for one activity
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(POWER_DEF)
set mode $::env(POWER_MODE)
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# layout and libraries
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $platform/lef/$lef.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_def $def_file

# A clock of the SDC would set its whole network to the clock's rate over the simulated activity, and
# test_clk's tree stands still in the workload. So a simulated run reads only the board's loads and
# drivers, and every pin takes the simulation's activity.
if {[info exists ::env(POWER_ACTIVITY)]} {
  read_sdc sdc/board.sdc
} else {
  read_sdc sdc/$mode.sdc
}
source $platform/setRC.tcl

# The layout is flat and keeps the hierarchy in its names (u_core/...), a few of them with the slash
# escaped. Those are made plain for the session, so that one form reads back from the SPEF, and the
# tables keep the layout's own names.
set block [ord::get_db_block]
set layout_names {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    dict set layout_names $plain [$object getName]
    $object rename $plain
  }
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  estimate_parasitics -placement
} else {
  # The extractor hands nothing to the timing engine, which then sees no wire at all, so its
  # result goes through a SPEF. The slow corner takes the kit's max RC, 1.12 times the nominal
  # capacitance as the sign-off scales it, and the divider becomes one that no name holds. A SPEF
  # given in POWER_SPEF, such as the sign-off's, is read as it stands.
  if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
  } else {
    set spef $out_dir/parasitics.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/nominal.spef
    set stream [open $out_dir/nominal.spef]
    set text [read $stream]
    close $stream
    set max_rc_scale 1.12
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $max_rc_scale PF" text] || ![regsub {\*DIVIDER /} $text {*DIVIDER |} text]} {
      puts "FAIL the extractor's SPEF has no C_UNIT of 1 PF or no / divider"
      exit 1
    }
    set stream [open $spef w]
    puts -nonewline $stream $text
    close $stream
    file delete $out_dir/nominal.spef
  }
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /

  # Every routed net must carry its wire.
  set scene [sta::cmd_scene]
  set bare {}
  set routed_nets 0
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
    incr routed_nets
    if {[$net wire_capacitance $scene max] <= 0.0} {
      lappend bare [get_full_name $net]
    }
  }
  puts "parasitics: [expr {$routed_nets - [llength $bare]}] of $routed_nets routed nets with wire capacitance from $spef"
  if {$bare ne ""} {
    puts "FAIL [llength $bare] of $routed_nets routed nets have no wire capacitance, such as [lindex $bare 0]"
    exit 1
  }
}

# activity
# Each simulated net is set on its driver pin, from which the power engine reads the whole net.
proc driver_pins {net} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

if {$mode eq "func"} {
  source $::env(POWER_ACTIVITY)
  set annotated 0
  set missing 0
  foreach {name density duty} $activity_nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr missing
      continue
    }
    set pins [driver_pins $net]
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
      incr annotated
    } elseif {[get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"} {
      catch {set_power_activity -input_ports [get_ports $name] -density $density -duty $duty}
      incr annotated
    }
  }
  puts "activity: $annotated nets annotated, $missing simulated nets not in the layout"
} else {
  # Shift with random fill. test_clk runs at 100 MHz, and each group's gates pass one edge in four,
  # so a group's flops see 25 MHz and take a new random bit, which changes half the time.
  set test_clk_density [expr {2.0 / 10.0}]
  set group_clock_density [expr {$test_clk_density / 4.0}]
  set flop_density [expr {0.5 * $group_clock_density / 2.0}]
  set_power_activity -input -density 0.05 -duty 0.5

  # The power engine propagates activity through pins that the case analysis holds constant, such as
  # the SRAM enables that shift holds low, so those pins are set still here.
  set constants 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set value [sta::pin_sim_logic_value $pin]
      if {$value eq "0" || $value eq "1"} {
        set_power_activity -pins $pin -density 0.0 -duty $value
        incr constants
      }
    }
  }
  puts "shift: $constants driver pins held constant"

  set roots [get_pins -quiet u_core/*root_mux*/X]
  if {$roots eq ""} {
    puts "FAIL no clock root multiplexer in the layout"
    exit 1
  }
  set_power_activity -pins $roots -density $test_clk_density -duty 0.5
  set root_names {}
  foreach root $roots {
    lappend root_names [get_full_name $root]
  }
  set gates {}
  foreach gate [get_cells -quiet -filter "ref_name=~sg13g2_*lgcp*" *] {
    lappend gates [get_full_name $gate]
  }
  set gates [lsort $gates]
  if {$gates eq ""} {
    puts "FAIL no clock gate in the layout"
    exit 1
  }

  # clock gates by test enable
  # The enables are read at the pin that drives them. shift.sdc takes GATE as high at the unit gates'
  # own pins for the timer, while the logic in front of them holds it low.
  proc held_value {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set drivers [driver_pins $net]
      if {[llength $drivers] == 1} {
        set pin [lindex $drivers 0]
      }
    }
    return [sta::pin_sim_logic_value $pin]
  }

  # The source is the first driver that is neither a buffer nor an inverter, with the count of
  # inverters passed on the way, since repair may put an inverter pair on an enable.
  proc signal_source {pin} {
    set inversions 0
    while 1 {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        return [list "" $inversions]
      }
      set drivers [driver_pins $net]
      if {[llength $drivers] != 1} {
        return [list "" $inversions]
      }
      set driver [lindex $drivers 0]
      set cell [get_cells -of_objects $driver]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_inverter]} {
        incr inversions
      } elseif {![get_property $lib_cell is_buffer]} {
        return [list $driver $inversions]
      }
      set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
  }

  set classes {}
  set group_enables {}
  set unknown {}
  foreach gate $gates {
    set test_enable [get_pins $gate/SCE]
    switch -- [held_value $test_enable] {
      1 {
        dict set classes $gate open
      }
      0 {
        if {[held_value [get_pins $gate/GATE]] eq "0"} {
          dict set classes $gate closed
        } else {
          lappend unknown "$gate has SCE held low and GATE not held low"
        }
      }
      default {
        lassign [signal_source $test_enable] source inversions
        set source_name [expr {$source eq "" ? "no single driver" : [get_full_name $source]}]
        if {$inversions % 2 == 1} {
          lappend unknown "$gate has SCE driven by $source_name through an odd count of inverters"
        } elseif {[string match u_core/u_test_control/* $source_name]} {
          dict set classes $gate group
          dict set group_enables $source_name {}
        } else {
          lappend unknown "$gate has SCE driven by $source_name"
        }
      }
    }
  }
  if {[dict size $group_enables] > 4} {
    lappend unknown "[dict size $group_enables] drivers of the test control reach SCE pins, more than its four group enables"
  }

  # rates of the gates
  # A gate with SCE held high passes the clock at its CLK pin, which comes from a root or from the
  # gate in front of it. Gates behind other gates take their rate once the one in front has its own.
  set rates {}
  set fronts {}
  dict for {gate class} $classes {
    if {$class eq "group"} {
      dict set rates $gate [list $group_clock_density 0.125]
    } elseif {$class eq "closed"} {
      dict set rates $gate {0.0 0.0}
    } else {
      set source [lindex [signal_source [get_pins $gate/CLK]] 0]
      if {$source ne "" && [get_full_name $source] in $root_names} {
        dict set rates $gate [list $test_clk_density 0.5]
      } elseif {$source ne "" && [get_property $source lib_pin_name] eq "GCLK" \
          && [get_full_name [get_cells -of_objects $source]] in $gates} {
        dict set fronts $gate [get_full_name [get_cells -of_objects $source]]
      } else {
        lappend unknown "$gate has SCE held high and CLK driven by neither a root nor a clock gate"
      }
    }
  }
  while {[dict size $fronts] > 0} {
    set resolved 0
    dict for {gate front} $fronts {
      if {[dict exists $rates $front]} {
        dict set rates $gate [dict get $rates $front]
        dict unset fronts $gate
        incr resolved
      }
    }
    if {!$resolved} {
      dict for {gate front} $fronts {
        lappend unknown "$gate has SCE held high behind $front, which has no rate"
      }
      break
    }
  }
  if {$unknown ne ""} {
    foreach line $unknown {
      puts "FAIL clock gate without a shift rate: $line"
    }
    exit 1
  }

  # POWER_SHIFT_FAULT gives the first gate that passes test_clk the group rate instead, so that the
  # rate check below can be seen to fail.
  if {[info exists ::env(POWER_SHIFT_FAULT)]} {
    foreach gate $gates {
      if {[lindex [dict get $rates $gate] 0] == $test_clk_density} {
        dict set rates $gate [list $group_clock_density 0.125]
        puts "shift: fault planted, $gate at the group rate"
        break
      }
    }
  }

  set counts {group 0 test 0 open 0 closed 0}
  dict for {gate rate} $rates {
    set_power_activity -pins [get_pins $gate/GCLK] -density [lindex $rate 0] -duty [lindex $rate 1]
    set class [dict get $classes $gate]
    if {$class eq "open" && [lindex $rate 0] == $test_clk_density} {
      set class test
    } elseif {[lindex $rate 0] == 0.0} {
      set class closed
    }
    dict incr counts $class
  }
  puts "shift: [llength $gates] clock gates: [dict get $counts group] on a group enable at the group rate,\
    [dict get $counts test] with SCE held high at the test clock rate,\
    [dict get $counts open] with SCE held high at the group rate, [dict get $counts closed] held closed or behind a closed gate"

  set scan_flops [get_cells -quiet -filter "ref_name=~sg13g2_sdf*" *]
  foreach flop $scan_flops {
    set_power_activity -pins [get_pins [get_full_name $flop]/Q] -density $flop_density -duty 0.5
  }

  # rate checks
  # Activities read back in transitions per second, two to a clock cycle.
  proc megahertz {density} {
    return [format %.2f [expr {$density / 2e6}]]
  }
  proc differs {density demand} {
    return [expr {abs($density - $demand) > 0.01 * $demand + 1e3}]
  }

  set test_clk_rate [expr {$test_clk_density * 1e9}]
  set group_rate [expr {$group_clock_density * 1e9}]
  set wrong {}
  foreach gate $gates {
    set clock [lindex [get_property [get_pins $gate/CLK] activity] 0]
    set gated [lindex [get_property [get_pins $gate/GCLK] activity] 0]
    switch -- [dict get $classes $gate] {
      group {
        if {[differs $clock $test_clk_rate]} {
          lappend wrong "$gate on a group enable has CLK at [megahertz $clock] MHz, not the test clock"
        }
        if {[differs $gated $group_rate]} {
          lappend wrong "$gate on a group enable has GCLK at [megahertz $gated] MHz, not the group rate"
        }
      }
      open {
        if {[differs $gated $clock]} {
          lappend wrong "$gate with SCE held high has GCLK at [megahertz $gated] MHz and CLK at [megahertz $clock] MHz"
        }
      }
      closed {
        if {[differs $gated 0.0]} {
          lappend wrong "$gate held closed has GCLK at [megahertz $gated] MHz"
        }
      }
    }
  }

  set macro_clocks 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [get_pins -quiet [$inst getName]/A_CLK]
    if {$pin eq ""} {
      lappend wrong "macro [$inst getName] has no A_CLK pin"
      continue
    }
    incr macro_clocks
    set clock [lindex [get_property $pin activity] 0]
    if {[differs $clock $test_clk_rate]} {
      lappend wrong "macro [$inst getName] has A_CLK at [megahertz $clock] MHz, not the test clock"
    }
  }
  if {$macro_clocks == 0} {
    lappend wrong "no macro clock pin in the layout"
  }
  foreach line $wrong {
    puts "FAIL $line"
  }
  if {$wrong ne ""} {
    exit 1
  }
  puts "shift: every clock gate at its class's rate, $macro_clocks macro clock pins at the test clock rate"

  # Every scan flop must take its clock behind a gate.
  set off_group 0
  foreach flop $scan_flops {
    set clock_activity [lindex [get_property [get_pins [get_full_name $flop]/CLK] activity] 0]
    if {[differs $clock_activity $group_rate]} {
      incr off_group
    }
  }
  puts "shift: [llength $scan_flops] scan flops, $off_group of them not clocked at the group rate"
  if {$off_group > 0} {
    puts "FAIL $off_group scan flops are not clocked at the group rate of 25 MHz"
    exit 1
  }
}

# power by class
# Pads draw their own supplies, so they are kept out of the core rails as the sign-off does.
set scene [sta::cmd_scene]
set classes {cells 0.0 macros 0.0 pads 0.0}
set instance_power {}
set detail {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match PAD* $type] || [string match "*Filler*" [$master getName]] || [$master getName] eq "bondpad_70x70"} {
    set class pads
  } elseif {$type eq "BLOCK"} {
    set class macros
  } else {
    set class cells
  }
  set cell [get_cells -quiet [$inst getName]]
  if {$cell eq ""} continue
  set power [sta::instance_power $cell $scene]
  set total [lindex $power 3]
  dict set classes $class [expr {[dict get $classes $class] + $total}]
  set name [$inst getName]
  if {[dict exists $layout_names $name]} {
    set name [dict get $layout_names $name]
  }
  if {$class ne "pads"} {
    lappend instance_power $name $total
  }
  lappend detail [list $cell $name [$master getName] [string trimright $class s] {*}$power]
}
set summary [open $out_dir/power.tsv w]
puts $summary "class\tpower_mw"
dict for {class watts} $classes {
  puts $summary "$class\t[format %.4f [expr {$watts * 1e3}]]"
}
close $summary
dict for {class watts} $classes {
  puts [format "power %s %.4f mW" $class [expr {$watts * 1e3}]]
}

# load of the core rails for the IR analysis
set table [open $out_dir/instance_power.tsv w]
puts $table "instance\tpower_w"
foreach {name total} $instance_power {
  puts $table "$name\t$total"
}
close $table

# power by instance, with the clock pins of every register
# A second pass sets the registers' outputs still and computes the registers alone again, so that
# what remains of each is drawn by its clock and data inputs and its leakage. Each output keeps its
# duty, since the leakage depends on the state, and the pins that it drives keep their activity,
# since a scan or data input fed straight from another register would otherwise fall still too.
# The tables above were written before this pass. Every activity is read before the first one is
# set, because each read after a change propagates the activity of the whole design again.
if {$mode eq "func"} {
  set registers {}
  set outputs {}
  set inputs {}
  foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} continue
    dict set registers [get_full_name $cell] {}
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      lappend outputs $pin [lindex [get_property $pin activity] 1]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        lappend inputs $load [get_property $load activity]
      }
    }
  }
  foreach {pin activity} $inputs {
    lassign $activity density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  foreach {pin duty} $outputs {
    set_power_activity -pins $pin -density 0.0 -duty $duty
  }

  set register_total 0.0
  set clock_total 0.0
  set stream [open $out_dir/instance_detail.tsv w]
  puts $stream "instance\tmaster\tclass\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
  foreach row $detail {
    lassign $row cell name master class internal switching leakage total
    set clock_pin ""
    if {[dict exists $registers [get_full_name $cell]]} {
      lassign [sta::instance_power $cell $scene] - - still_leakage clock_pin
      if {abs($still_leakage - $leakage) > 1e-3 * abs($leakage) + 1e-15} {
        puts "FAIL register $name leaks $still_leakage W with its outputs still, against $leakage W"
        exit 1
      }
      set register_total [expr {$register_total + $total}]
      set clock_total [expr {$clock_total + $clock_pin}]
    }
    puts $stream [join [list $name $master $class $internal $switching $leakage $total $clock_pin] \t]
  }
  close $stream
  puts [format "detail: %d instances, %d registers, %.4f mW of their %.4f mW with outputs still" \
    [llength $detail] [dict size $registers] [expr {$clock_total * 1e3}] [expr {$register_total * 1e3}]]
  if {[dict size $registers] == 0 || $clock_total >= $register_total} {
    puts "FAIL the registers' power did not fall with their outputs still"
    exit 1
  }
}
