# Metal-only ECO of release 1.5 on the base's final layout, one step a session:
#   edit   connects spare cells for the frame restart and the revision, writes 1_edit.odb and its netlist
#   route  routes the changed nets with every other signal net held, and checks the result
# Nothing is placed, moved, resized, added or removed: only pins change nets.
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

set step $::env(ZSR_STEP)
set base_db $::env(ZSR_BASE_DB)
set base_dir [file dirname $base_db]
file mkdir $layout_dir

# Names as the database keeps them carry a backslash before each bracket.
proc plain {name} {
  string map [list "\\" ""] $name
}

proc find_one {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} { set inst } else continue
  }]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The gate or clock gate ahead of a clock pin, through the tree's buffers and inverters
proc clock_source {net} {
  while 1 {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} { return $inst }
    set net [pin_net $inst A]
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

switch $step {
  edit {
    read_db $base_db
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set reach [expr {round($spare_reach * $unit)}]

    # unused spares by role, from the base's list
    set spares {}
    set stream [open $base_dir/spares.tsv r]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] name master cluster
      if {$cluster eq "revision"} continue
      regexp {^spare_c[0-9]+_([a-z]+)} $name -> role
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "spare $name is not in the layout" }
      dict lappend spares $role $inst
    }
    close $stream
    set used {}

    # The nearest free spare of the given roles to a point, within reach of it
    proc take {roles x y purpose} {
      global spares used reach unit
      set best {}
      foreach role $roles {
        if {![dict exists $spares $role]} continue
        foreach inst [dict get $spares $role] {
          if {[dict exists $used [$inst getName]]} continue
          lassign [inst_centre $inst] sx sy
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst $role]
          }
        }
      }
      if {$best eq {} || [lindex $best 0] > $reach} {
        error "no free spare of [join $roles /] within reach for $purpose"
      }
      lassign $best distance inst role
      dict set used [$inst getName] [list $role $purpose [expr {double($distance) / $unit}]]
      $inst setDoNotTouch 0
      return $inst
    }

    proc connect {inst pin net} {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
      }
      $net setDoNotTouch 0
      $iterm connect $net
    }

    proc new_net {name} {
      set net [odb::dbNet_create [ord::get_db_block] $name]
      if {$net eq "NULL"} { error "net $name exists" }
      return $net
    }

    proc middle {args} {
      set sx 0
      set sy 0
      foreach inst $args {
        lassign [inst_centre $inst] x y
        incr sx $x
        incr sy $y
      }
      list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]
    }

    # A two-input NAND from a NAND2, or from an AOI or OAI whose third input keeps its low tie
    proc nand_gate {a b purpose output} {
      lassign [middle [driver_iterm_inst $a] [driver_iterm_inst $b]] x y
      set gate [take {nand aoi oai} $x $y $purpose]
      set master [[$gate getMaster] getName]
      switch -glob $master {
        *nand2* { connect $gate A $a; connect $gate B $b; connect $gate Y $output }
        *a21oi* { connect $gate A1 $a; connect $gate A2 $b; connect $gate Y $output }
        *o21ai* { connect $gate A1 $a; connect $gate B1 $b; connect $gate Y $output }
      }
      return $gate
    }

    proc driver_iterm_inst {net} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
      $driver getInst
    }

    proc two_input {roles a b out purpose pins} {
      lassign [middle [driver_iterm_inst $a] [driver_iterm_inst $b]] x y
      set gate [take $roles $x $y $purpose]
      lassign $pins pa pb py
      connect $gate $pa $a
      connect $gate $pb $b
      connect $gate $py $out
      return $gate
    }

    # A net of the same signal with room for one more load: the net itself, or the output of a
    # buffer on it
    proc tap {net} {
      global spare_fanout
      set pending [list $net]
      while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] < $spare_fanout} { return $net }
        foreach iterm $loads {
          set inst [$iterm getInst]
          if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
          }
        }
      }
      error "no copy of a signal has room for another load"
    }

    proc load_count {net} {
      llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    }

    # the tie net of a spare's cluster for a value
    proc cluster_tie {inst value} {
      regexp {^(spare_c[0-9]+)_} [$inst getName] -> prefix
      set kind [expr {$value ? "tiehi" : "tielo"}]
      foreach index {0 1 2 3 4 5 6 7} {
        set tie [[ord::get_db_block] findInst ${prefix}_${kind}_$index]
        if {$tie eq "NULL"} break
        set net [[lindex [output_iterms $tie] 0] getNet]
        if {[load_count $net] < $::spare_fanout} { return $net }
      }
      error "no $kind of $prefix has room"
    }

    # registers of the page writer that the restart reads and writes
    set frame_bits [lsort -dictionary [lmap inst [$block getInsts] {
      if {[string match {u_core/u_page_writer/frame_number\[*\]*} [plain [$inst getName]]]} { set inst } else continue
    }]]
    if {[llength $frame_bits] != 8} { error "[llength $frame_bits] frame number registers" }
    set start_flop [find_one {u_core/u_page_writer/start_pending*}]
    set write_flop [find_one {u_core/u_page_writer/config_write*}]
    foreach bit {0 1 2 3} {
      set address($bit) [tap [pin_net [find_one "u_core/u_page_writer/config_address\\\[$bit\\\]*"] Q]]
    }
    set data2 [tap [pin_net [find_one {u_core/u_page_writer/config_data\[2\]*}] Q]]
    set write [tap [pin_net $write_flop Q]]
    set frame_start [tap [pin_net $start_flop D]]

    # The pending restart: a spare flop within reach of the frame number, one already on a page
    # writer leaf first, else the nearest, moved to the nearest page writer leaf with a free sink.
    lassign [middle {*}$frame_bits] fx fy
    set candidates {}
    foreach inst [dict get $spares flop] {
      lassign [inst_centre $inst] sx sy
      set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
      if {$distance > $reach} continue
      set gate [clock_source [pin_net $inst CLK]]
      set own [expr {$gate ne "NULL" && [string match u_core/u_page_writer*gate* [$gate getName]]}]
      lappend candidates [list [expr {$own ? 0 : 1}] $distance $inst]
    }
    if {![llength $candidates]} { error "no spare flop within reach of the frame number" }
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0] moved distance flop
    dict set used [$flop getName] [list flop "restart pending" [expr {double($distance) / $unit}]]
    $flop setDoNotTouch 0
    lassign [inst_centre $flop] px py
    if {!$moved} {
      set leaf [pin_net $flop CLK]
      set leaf_gate [[clock_source $leaf] getName]
      set leaf_loads [load_count $leaf]
    } else {
      set best {}
      foreach net [$block getNets] {
        if {![string match *clknet* [$net getName]]} continue
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} continue
        set gate [clock_source $net]
        if {$gate eq "NULL" || ![string match u_core/u_page_writer*gate* [$gate getName]]} continue
        if {[load_count $net] >= $spare_fanout} continue
        lassign [inst_centre [$driver getInst]] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $net [$gate getName] [load_count $net]]
        }
      }
      if {$best eq {}} { error "no page writer leaf with a free sink" }
      lassign $best distance leaf leaf_gate leaf_loads
      connect $flop CLK $leaf
    }
    set group [expr {[regexp {group([0-9])} $leaf_gate -> g] ? $g : 0}]
    puts "restart flop [$flop getName] on leaf [$leaf getName] of $leaf_gate ($leaf_loads sinks), moved $moved, scan group $group"

    # reset as the page writer: a reset net of the frame number with room
    set reset [tap [pin_net [lindex $frame_bits 0] RESET_B]]

    # decode of a write of SOFT_RESET with bit 2 set, low active
    set high_address [new_net u_core/u_page_writer/restart_address_high]
    set low_write [new_net u_core/u_page_writer/restart_write_odd]
    set decode_n [new_net u_core/u_page_writer/restart_decode_n]
    set data_n [new_net u_core/u_page_writer/restart_data_n]
    set write_n [new_net u_core/u_page_writer/restart_write_n]
    two_input {nor} $address(2) $address(3) $high_address "address bits 3 and 2 low" {A B Y}
    two_input {and} $write $address(0) $low_write "write to an odd address" {A B X}
    nand_gate $high_address $low_write "decode of address 3" $decode_n
    nand_gate $address(1) $data2 "address bit 1 and data bit 2" $data_n
    two_input {or} $decode_n $data_n $write_n "restart write, low active" {A B X}

    # pending and clear, with the flop's inverted output
    set pending [new_net u_core/u_page_writer/restart_pending]
    set pending_n [new_net u_core/u_page_writer/restart_pending_n]
    set either [new_net u_core/u_page_writer/restart_either]
    set either_n [new_net u_core/u_page_writer/restart_either_n]
    set clear [new_net u_core/u_page_writer/restart_clear]
    set pending_next [new_net u_core/u_page_writer/restart_pending_next]
    connect $flop RESET_B $reset
    connect $flop Q $pending
    connect $flop Q_N $pending_n
    nand_gate $pending_n $write_n "pending or write" $either
    two_input {and} $pending_n $write_n $either_n "neither pending nor write" {A B X}
    two_input {nor} $either_n $frame_start $pending_next "pending until the frame start" {A B Y}
    connect $flop D $pending_next
    two_input {and} $frame_start $either $clear "clear at the frame start" {A B X}

    # the low-active clear, made only for a register that does not reset to one
    proc clear_low {} {
      global clear clear_n
      if {[info exists clear_n]} { return $clear_n }
      set clear_n [new_net u_core/u_page_writer/restart_clear_n]
      lassign [middle [driver_iterm_inst $clear]] cx cy
      set inverter [take {inv} $cx $cy "clear, low active"]
      connect $inverter A $clear
      connect $inverter Y $clear_n
      return $clear_n
    }

    # Each frame number bit takes the restart's value at a frame start. The registers reset to one
    # and are built on flops that reset to zero, so a flop holds its bit's inverse and is set.
    foreach register $frame_bits {
      set data [pin_net $register D]
      set name [string map {[ _ ] {}} [regsub {\$.*} [plain [$register getName]] {}]]
      set inverted [string match {*PN1*} [$register getName]]
      set result [new_net ${name}_restart]
      lassign [inst_centre $register] rx ry
      set purpose "restart of $name"
      if {$inverted} {
        if {![catch {take {or} $rx $ry $purpose} gate]} {
          connect $gate A $data
          connect $gate B $clear
          connect $gate X $result
        } elseif {![catch {take {mux} $rx $ry $purpose} gate]} {
          connect $gate A0 $data
          connect $gate A1 [cluster_tie $gate 1]
          connect $gate S $clear
          connect $gate X $result
        } else {
          set middle_net [new_net ${name}_restart_n]
          two_input {nor} $data $clear $middle_net $purpose {A B Y}
          set inverter [take {inv} $rx $ry "$purpose, inverter"]
          connect $inverter A $middle_net
          connect $inverter Y $result
        }
      } else {
        if {![catch {take {and} $rx $ry $purpose} gate]} {
          connect $gate A $data
          connect $gate B [clear_low]
          connect $gate X $result
        } elseif {![catch {take {mux} $rx $ry $purpose} gate]} {
          connect $gate A0 $data
          connect $gate S $clear
          connect $gate X $result
        } else {
          set middle_net [new_net ${name}_restart_n]
          nand_gate $data [clear_low] $purpose $middle_net
          set inverter [take {inv} $rx $ry "$purpose, inverter"]
          connect $inverter A $middle_net
          connect $inverter Y $result
        }
      }
      connect $register D $result
    }

    # scan: between two core-root flops of a chain of the flop's group, after its lockup latch
    proc core_root {inst} {
      set gate [clock_source [pin_net $inst CLK]]
      expr {$gate eq "NULL" || ![string match u_core/u_link_receiver* [$gate getName]]}
    }
    proc same_gate {inst} {
      set gate [clock_source [pin_net $inst CLK]]
      expr {$gate ne "NULL" && [$gate getName] eq $::leaf_gate}
    }

    # The description lists each chain's cells in shift order, with its lockup latch between them.
    set stream [open $::env(ZSR_SCAN_DESCRIPTION) r]
    set chains {}
    set chain {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^group (\d+) chain (\d+)$} $line -> chain_group chain_index]} {
        set chain "$chain_group $chain_index"
        dict set chains $chain {}
      } elseif {$chain ne {} && [regexp {^\s+\d+ (\S+)} $line -> name]} {
        dict lappend chains $chain $name
      } elseif {$chain ne {} && [regexp {^\s+lockup (\S+)} $line -> name]} {
        dict lappend chains $chain lockup
      }
    }
    close $stream
    set best {}
    lassign [inst_centre $flop] px py
    dict for {chain cells} $chains {
      if {[lindex $chain 0] != $group} continue
      set after_latch 0
      set previous {}
      foreach name $cells {
        if {$name eq "lockup"} {
          set after_latch 1
          set previous {}
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan cell $name is not in the layout" }
        if {$after_latch && $previous ne {} && [core_root $previous] && [core_root $inst]} {
          lassign [inst_centre $previous] ax ay
          lassign [inst_centre $inst] bx by
          set detour [expr {abs($ax - $px) + abs($ay - $py) + abs($px - $bx) + abs($py - $by) - abs($ax - $bx) - abs($ay - $by)}]
          # Neighbours on the restart flop's own gate shift on the same tree, which keeps shift hold
          # off the other units' skew.
          set cost [expr {$detour + ([same_gate $previous] && [same_gate $inst] ? 0 : $reach)}]
          if {[load_count [pin_net $inst SCE]] >= $spare_fanout && [catch {tap [pin_net $inst SCE]}]} continue
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $previous $inst $chain $detour]
          }
        }
        set previous $inst
      }
    }
    if {$best eq {}} { error "no chain of group $group to stitch into" }
    lassign $best cost from to chain detour
    puts "scan: [$flop getName] between [$from getName] and [$to getName] on chain $chain, [expr {double($detour) / $unit}] um more"
    set scan_data [pin_net $to SCD]
    connect $flop SCD $scan_data
    connect $flop SCE [tap [pin_net $to SCE]]
    connect $to SCD $pending

    # revision 1: bit 0 from the high tie beside it
    set revision_tie [$block findInst u_core/u_revision_0]
    set partner [$block findInst spare_revision_0]
    set revision_net [pin_net $revision_tie L_LO]
    $revision_tie setDoNotTouch 0
    $partner setDoNotTouch 0
    [$revision_tie findITerm L_LO] disconnect
    [$partner findITerm L_HI] connect $revision_net
    dict set used u_core/u_revision_0 [list tielo "revision bit 0, left open" 0.0]
    dict set used spare_revision_0 [list tiehi "revision bit 0" [expr {double([lindex [inst_centre $partner] 0] - [lindex [inst_centre $revision_tie] 0]) / $unit}]]

    # spares that serve as NAND2 or inverter keep a tie on their spare input; the rest hold
    foreach name [dict keys $used] {
      [$block findInst $name] setDoNotTouch 1
    }
    set out [open $layout_dir/spares_used.tsv w]
    puts $out "spare\trole\tpurpose\tdistance_um"
    foreach name [lsort -dictionary [dict keys $used]] {
      lassign [dict get $used $name] role purpose distance
      puts $out [format "%s\t%s\t%s\t%.1f" $name $role $purpose $distance]
    }
    close $out
    puts "spares used: [llength [lsearch -all -inline [dict keys $used] spare_*]]"

    # The base routed over the unused spares' pins. Wires of other nets on Metal1 and Metal2 that
    # cover a used spare's pin are taken up too, so that the router can reach the pin.
    set boxes {}
    set margin [expr {round(0.3 * $unit)}]
    foreach name [dict keys $used] {
      set inst [$block findInst $name]
      set transform [$inst getTransform]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
              [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}] [[$iterm getNet] getName]]
          }
        }
      }
    }
    set cleared {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set item [odb::dbWireShapeItr]
      $item begin [$net getWire]
      while {[$item next $shape]} {
        if {[$shape isVia]} {
          set layer [[[$shape getTechVia] getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {Metal1 Metal2}} continue
        foreach box $boxes {
          lassign $box x0 y0 x1 y1 owner
          if {$owner eq [$net getName]} continue
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            dict set cleared [$net getName] 1
            break
          }
        }
      }
    }
    set out [open $layout_dir/cleared_nets.txt w]
    foreach name [lsort [dict keys $cleared]] { puts $out $name }
    close $out
    puts "nets over used spare pins: [dict size $cleared]"

    write_db $layout_dir/1_edit.odb
    write_def $layout_dir/1_edit.def
    write_verilog -remove_cells [list $bondpad_master sg13g2_Corner {*}$io_fillers {*}$fill_cells] $layout_dir/1_edit.v
  }

  route {
    source flow/eco_route.tcl
    define_corners slow
    read_db $layout_dir/1_edit.odb
    foreach lib $slow_libs { read_liberty $lib }
    source $rc_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set block [ord::get_db_block]

    # the nets that the edit list names lose their wires and are routed again
    set stream [open $layout_dir/edits.tsv r]
    set changed {}
    while {[gets $stream line] >= 0} {
      if {$line eq "" || [string match #* $line]} continue
      lassign [split $line \t] kind name
      if {$kind eq "net"} { dict set changed $name 1 }
    }
    close $stream
    set stream [open $layout_dir/cleared_nets.txt r]
    foreach name [split [string trim [read $stream]] \n] {
      if {$name ne ""} { dict set changed $name 1 }
    }
    close $stream
    global_route -start_incremental
    foreach name [dict keys $changed] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "edit list net $name is not in the layout" }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[dict exists $changed [$net getName]]} continue
      lappend held $net [hold_net $net]
    }
    puts "[expr {[llength $held] / 2}] nets held, [dict size $changed] routed"
    set_thread_count $route_threads
    detailed_route -output_drc $layout_dir/2_route_drc.rpt
    set_thread_count $backend_threads
    foreach {net wire} $held { release_net $net $wire }
    check_route_clean $layout_dir/2_route_drc.rpt
    if {[check_antennas -report_file $layout_dir/2_route_antenna.rpt]} {
      error "antenna violations after the ECO route, see $layout_dir/2_route_antenna.rpt"
    }
    check_placement -verbose
    check_supplies
    write_db $layout_dir/2_route.odb
  }

  default {
    error "no step $step"
  }
}
