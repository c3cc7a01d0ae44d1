# Database helpers and reports shared by the clock tree, route and finish stages

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# clock gates on a net, found by master
proc gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc pin_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# One buffer on a new net, placed at the given point; returns the buffer.
proc add_buffer {master name input_net loads x y {kind CLOCK}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $kind
  foreach mterm [$cell getMTerms] {
    set iterm [$buffer findITerm [$mterm getName]]
    switch [$mterm getIoType] {
      INPUT { $iterm connect $input_net }
      OUTPUT { $iterm connect $net }
    }
  }
  foreach load $loads {
    if {[$load getNet] ne "NULL"} { $load disconnect }
    $load connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Pins closer than reach to a group's first pin join that group: the two macros that face each
# other across a channel.
proc cluster_pins {iterms reach} {
  set reach [expr {$reach * [[ord::get_db_block] getDefUnits]}]
  set groups {}
  foreach iterm $iterms {
    lassign [pin_centroid [list $iterm]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= $reach} {
        lset groups $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }
  lmap group $groups { lindex $group 2 }
}

# Nodes {x y item} split along the longer side until each part holds at most count nodes
proc split_nodes {nodes count} {
  if {[llength $nodes] <= $count} { return [list $nodes] }
  set xs [lsort -integer -index 0 $nodes]
  set ys [lsort -integer -index 1 $nodes]
  set span_x [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set span_y [expr {[lindex $ys end 1] - [lindex $ys 0 1]}]
  set sorted [expr {$span_x >= $span_y ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $count] \
    [split_nodes [lrange $sorted $half end] $count]
}

# SRAM clock tree: a buffer in each channel for the macros that face each other there, a buffer for
# each group of up to three channels, and one beside the root driver.
proc build_sram_tree {root_net loads master prefix} {
  set cells {}
  set nodes {}
  foreach group [cluster_pins $loads $::sram_pin_reach] {
    lassign [pin_centroid $group] x y
    set buffer [add_buffer $master ${prefix}_[llength $cells] $root_net $group $x $y]
    lappend cells $buffer
    lappend nodes [list $x $y [$buffer findITerm A]]
  }
  set leaves [llength $cells]
  set inputs {}
  foreach part [split_nodes $nodes 3] {
    set x [expr {[tcl::mathop::+ {*}[lmap node $part { lindex $node 0 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $part { lindex $node 1 }]] / [llength $part]}]
    set buffer [add_buffer $master ${prefix}_[llength $cells] $root_net [lmap node $part { lindex $node 2 }] $x $y]
    lappend cells $buffer
    lappend inputs [$buffer findITerm A]
  }
  lassign [centroid [list [[$root_net getFirstOutput] getInst]]] x y
  lappend cells [add_buffer $master ${prefix}_root $root_net $inputs $x $y]
  puts "SRAM clock: [llength $loads] pins under $leaves channel buffers, [llength $inputs] group buffers and a root buffer"
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  return $cells
}

# Midpoint of the early and late arrival of a clock's rising edge at a pin, or "" if it has none.
# Only the clock's own arrival counts, so the session's constraints must give the clock pins no data
# arrival of the same clock, as the sign-off modes do.
proc rise_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins of a clock, without macros and without cells that drive a clock (gates, dividers).
proc clock_sinks {clock} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {!$drives_clock} { lappend sinks $pin }
  }
  return $sinks
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins [get_pins [$inst getName]/$::sram_clock_pin]
    }
  }
  return $pins
}

# min, mean and max arrival over pins
proc arrival_figures {pins clock scene} {
  set times {}
  foreach pin $pins {
    set time [rise_arrival $pin $clock $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {} }
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# How far the SRAM clock pins lead the mean of the core registers
proc sram_advance {scene} {
  set registers [arrival_figures [clock_sinks core_clk] core_clk $scene]
  set srams [arrival_figures [sram_clock_pins] core_clk $scene]
  expr {[lindex $registers 2] - [lindex $srams 2]}
}

# Insertion delay and spread of each clock's registers and the advance of the SRAM clock, at each
# loaded corner.
proc report_clock_tree {file title clocks {access w}} {
  set out [open $file $access]
  puts $out $title
  puts $out [format "%-10s %-8s %6s %8s %8s %8s %8s" clock corner sinks min mean max spread]
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set register_mean {}
  foreach clock $clocks {
    set sinks [clock_sinks $clock]
    foreach scene $scenes {
      set figures [arrival_figures $sinks $clock $scene]
      if {![llength $figures]} continue
      lassign $figures count low mean high
      puts $out [format "%-10s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene $count $low $mean $high [expr {$high - $low}]]
      dict set register_mean $clock $scene $mean
    }
  }
  set pins [sram_clock_pins]
  puts $out ""
  puts $out [format "%-10s %-8s %6s %8s %8s %8s %8s" SRAM corner pins min mean max advance]
  foreach clock $clocks {
    foreach scene $scenes {
      set figures [arrival_figures $pins $clock $scene]
      if {![llength $figures] || ![dict exists $register_mean $clock $scene]} continue
      lassign $figures count low mean high
      set advance [expr {[dict get $register_mean $clock $scene] - $mean}]
      puts $out [format "%-10s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $clock $scene $count $low $mean $high $advance]
      puts "$title: SRAM clock leads the $clock registers by [format %.3f $advance] ns at $scene"
    }
  }
  puts $out ""
  with_output_to_variable skew { report_clock_skew -clocks [get_clocks $clocks] -digits 3 }
  puts $out $skew
  close $out
}

# standard cells by name, fillers left out
proc core_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    dict set cells [$inst getName] [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  }
  return $cells
}

# Cells that a step added, their area and their share of all standard cell area
proc report_added_cells {file title before} {
  set after [core_cells]
  set count 0
  set area 0.0
  dict for {name size} $after {
    if {[dict exists $before $name]} continue
    incr count
    set area [expr {$area + $size}]
  }
  set total [tcl::mathop::+ {*}[dict values $after]]
  set line [format "%s: %d cells, %.1f um2, %.2f %% of %.1f um2 of standard cells (%d cells)" \
    $title $count $area [expr {100.0 * $area / $total}] $total [dict size $after]]
  set out [open $file a]
  puts $out $line
  close $out
  puts $line
}

# The router accepts a route whose overflow still fits the unadjusted tracks, so the total overflow
# of its final report is read here and any stops the stage.
proc global_route_checked {congestion_report} {
  with_output_to_variable messages {
    global_route -verbose -congestion_report_file $congestion_report
  }
  puts -nonewline $messages
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $messages -> overflow]} {
    error "the router gave no congestion report"
  }
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges, see $congestion_report"
  }
  puts "global route: no overflow"
}

# Worst setup and hold over the loaded corners, on one line
proc report_stage_timing {title} {
  set figures {}
  foreach {label command} {setup_wns {report_wns} setup_tns {report_tns} hold_wns {report_wns -min} hold_tns {report_tns -min}} {
    with_output_to_variable text { {*}$command -digits 3 }
    lappend figures $label [lindex [string trim $text] end]
  }
  puts "$title: $figures"
}

# Router rule violations and wiring faults stop the stage.
proc check_route_clean {drc_report} {
  with_output_to_variable text { detailed_route -check_only -output_drc $drc_report }
  puts -nonewline $text
  set counts [regexp -all -inline {Number of violations = (\d+)} $text]
  if {![llength $counts]} {
    error "the router's check gave no violation count"
  }
  set violations [lindex $counts end]
  set faults [check_wiring]
  puts "route check: $violations rule violations, $faults wiring faults"
  if {$violations || $faults} {
    error "the route has $violations rule violations and $faults wiring faults, see $drc_report"
  }
}

# Ends that miss setup (max) or hold (min), output ports left out
proc violating_ends {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line] || [string match "* (output) *" $line]} continue
    lappend ends [lindex $line 0]
  }
  lsort -unique $ends
}

# master and place of every instance by name
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Instances that are new, or whose master or place differs from before
proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name 1
    }
  }
  return $changed
}

# pins of every signal net by name
proc net_states {} {
  set states {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# The wires of signal nets whose pins changed, or that reach a changed instance, are taken up to be
# routed again.
proc destroy_changed_wires {nets_before changed} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_states] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set nets $name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        dict set nets $name 1
        break
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  dict size $nets
}

# The flow constraints for the sessions with both corners loaded, with two changes for repair.
# rst_n and host_ready carry the tester's input delay under the functional bound from the pin, a
# pairing that no mode has and no layout meets, so they keep the bound alone. The hold of the data
# outputs against the forwarded out_clk mixes the corners' latencies in such a session, so it is
# padded by hand in a session of one corner and left out here.
proc read_flow_constraints {} {
  read_constraints $::flow_sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_input_delay -max 0.0 -clock test_clk [get_ports {rst_n host_ready}]
  # The functional mode takes no hold on these two asynchronous inputs, but the tester times them
  # like any other input in capture and shift, so repair pads them for that.
  unset_path_exceptions -hold -from [get_ports {rst_n host_ready}]
  set_false_path -hold -to [get_ports $::host_outputs]
}

proc read_corner_libraries {} {
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# Hold slack at an output port, from the timer's end report
proc output_hold_slack {port} {
  with_output_to_variable text {
    report_checks -to $port -path_delay min -format end
  }
  if {![regexp -line {\(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text -> slack]} {
    error "no hold check at [get_full_name $port]"
  }
  return $slack
}

# After edits on a routed layout: new and changed cells find legal places while the others stay,
# the wires of the nets they touch are taken up, and those nets are routed again around fresh
# fillers. The caller has taken the fillers out and started an incremental global route.
proc reroute_changes {before nets_before drc_report} {
  set block [ord::get_db_block]
  set changed [changed_instances $before]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set changed [changed_instances $before]
  set touched [destroy_changed_wires $nets_before $changed]
  puts "[dict size $changed] cells new, resized or moved, wires of $touched nets taken up"
  global_route -end_incremental

  filler_placement $::fill_cells
  global_connect
  set_thread_count $::route_threads
  detailed_route -output_drc $drc_report
  set_thread_count $::backend_threads
  check_route_clean $drc_report
}

# The register that launches a pad's signal, traced back through buffers, inverters, delay cells and
# the functional input of muxes
proc launch_register {pad} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm c2p]
  for {set step 0} {$step < 40} {incr step} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} { return [$inst getName] }
    set next [$inst findITerm A]
    if {$next eq "NULL"} { set next [$inst findITerm A0] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Buffers, depth and widest fanout of a net's buffer tree
proc buffer_tree {net {depth 0}} {
  set buffers 0
  set deepest $depth
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    incr buffers
    foreach out [output_iterms $inst] {
      lassign [buffer_tree [$out getNet] [expr {$depth + 1}]] more level fanout
      incr buffers $more
      set deepest [expr {max($deepest, $level)}]
      set widest [expr {max($widest, $fanout)}]
    }
  }
  list $buffers $deepest [expr {max($widest, $loads)}]
}

# Clock latency of the registers on the host outputs and of the out_clk divider, and the scan enable tree
proc report_port_registers {file corner} {
  set out [open $file a]
  set latencies {}
  foreach port [get_ports $::host_outputs] {
    set register [launch_register pad_[string map {[ _ ] {}} [get_full_name $port]]]
    if {$register eq ""} continue
    set time [rise_arrival [get_pins $register/CLK] core_clk $corner]
    if {$time ne ""} { lappend latencies $time }
  }
  set divider [launch_register pad_out_clk]
  set divider_time [rise_arrival [get_pins $divider/CLK] core_clk $corner]
  if {[llength $latencies] && $divider_time ne ""} {
    puts $out [format "host output registers at %s: %d, latency %.3f to %.3f ns; out_clk divider %s at %.3f ns" \
      $corner [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $divider $divider_time]
  }
  set scan_enable [[[ord::get_db_block] findInst pad_scan_en] findITerm p2c]
  lassign [buffer_tree [$scan_enable getNet]] buffers depth fanout
  puts $out "scan_en tree: $buffers buffers, $depth levels, widest fanout $fanout"
  close $out
}

# Where a data output's delay goes: on the functional input of the scan out mux ahead of its pad,
# so that the scan data keep their time, or on the pad's input where no mux stands there.
proc output_delay_pin {pad} {
  set iterm [[[ord::get_db_block] findInst $pad] findITerm c2p]
  set pin $pad/c2p
  for {set step 0} {$step < 20} {incr step} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_mux2* $master]} { return [$inst getName]/A0 }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
    set iterm [$inst findITerm A]
  }
  return $pin
}

# Loads of a buffer tree with the count of inversions ahead of each, and the tree's own cells
proc tree_loads {net {inverted 0}} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set flip 0
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set flip 1
    } else {
      lappend loads [list $iterm $inverted]
      continue
    }
    lappend cells $inst
    foreach out [output_iterms $inst] {
      lassign [tree_loads [$out getNet] [expr {$inverted ^ $flip}]] more_loads more_cells
      lappend loads {*}$more_loads
      lappend cells {*}$more_cells
    }
  }
  list $loads $cells
}

# A balanced tree on a net: loads in groups of up to fanout under a buffer at their middle, level by
# level, until the net's driver takes fanout nodes or fewer.
proc build_fanout_tree {root_net loads fanout leaf_master upper_master prefix} {
  set nodes {}
  foreach iterm $loads {
    lassign [pin_centroid [list $iterm]] x y
    lappend nodes [list $x $y $iterm]
  }
  set level 0
  set buffers 0
  while {[llength $nodes] > $fanout} {
    set next {}
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    foreach group [split_nodes $nodes $fanout] {
      set x [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group]}]
      set buffer [add_buffer $master ${prefix}_${level}_[llength $next] $root_net \
        [lmap node $group { lindex $node 2 }] $x $y SIGNAL]
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set nodes $next
    incr level
  }
  foreach node $nodes {
    set iterm [lindex $node 2]
    if {[$iterm getNet] ne $root_net} {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $root_net
    }
  }
  list $buffers $level
}

# The scan enable's buffer tree, built anew: the old tree's cells go, and its loads hang on a balanced
# tree again, those that took the enable inverted behind an inverter of their own.
proc rebuild_scan_enable_tree {pad} {
  set block [ord::get_db_block]
  set driver [[$block findInst $pad] findITerm p2c]
  set root_net [$driver getNet]
  lassign [tree_loads $root_net] loads cells
  set nets {}
  foreach cell $cells {
    foreach out [output_iterms $cell] { lappend nets [$out getNet] }
  }
  foreach load $loads { [lindex $load 0] disconnect }
  foreach cell $cells { odb::dbInst_destroy $cell }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  set upright [lmap load $loads { if {[lindex $load 1]} continue; lindex $load 0 }]
  set inverted [lmap load $loads { if {![lindex $load 1]} continue; lindex $load 0 }]
  lassign [pin_centroid [list $driver]] x y
  set root [add_buffer $::scan_enable_root scan_enable_root $root_net {} $x $y SIGNAL]
  set root_out [[lindex [output_iterms $root] 0] getNet]
  lassign [build_fanout_tree $root_out $upright $::scan_enable_fanout $::scan_enable_leaf \
    $::scan_enable_root scan_enable] buffers levels
  set summary "scan_en: [llength $cells] cells of the old tree removed, [llength $upright] loads under $buffers buffers in $levels levels"
  if {[llength $inverted]} {
    set inverter [add_buffer $::scan_enable_inverter scan_enable_inverter $root_out {} $x $y SIGNAL]
    set inverter_out [[lindex [output_iterms $inverter] 0] getNet]
    lassign [build_fanout_tree $inverter_out $inverted $::scan_enable_fanout $::scan_enable_leaf \
      $::scan_enable_root scan_enable_low] buffers levels
    append summary ", [llength $inverted] inverted loads under $buffers buffers in $levels levels"
  }
  puts $summary
}

# the sign-off view, for a grade that asks for it
source flow/view.tcl

# Worst setup slack at each flop's D pin over the loaded scenes, as a dict
proc register_slacks {} {
  set slacks {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e29} continue
    dict set slacks [get_full_name $pin] $slack
  }
  return $slacks
}

proc core_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / $unit / $unit}
}

# Slack distribution of the flops' D pins before and after sizing, and the pins that lost the
# allowance; the stage stops on any.
proc report_sizing {file before after area_before area_after allowance} {
  set bins {-1e30 0.0 0.075 0.5 1.0 1.075 2.0 4.0 1e30}
  set out [open $file w]
  puts $out [format "downsizing at margin %.3f ns: cell area %.1f -> %.1f um2 (%.1f um2 removed)" \
    $allowance $area_before $area_after [expr {$area_before - $area_after}]]
  puts $out [format "%-16s %8s %8s" "slack (ns)" before after]
  for {set index 0} {$index < [llength $bins] - 1} {incr index} {
    set low [lindex $bins $index]
    set high [lindex $bins $index+1]
    set counts {}
    foreach slacks [list $before $after] {
      set count 0
      dict for {pin slack} $slacks {
        if {$slack >= $low && $slack < $high} { incr count }
      }
      lappend counts $count
    }
    set label [format "%s to %s" [expr {$low < -1e29 ? "-inf" : $low}] [expr {$high > 1e29 ? "inf" : $high}]]
    puts $out [format "%-16s %8d %8d" $label {*}$counts]
  }
  set lost {}
  dict for {pin slack} $before {
    if {$slack >= $allowance && [dict exists $after $pin] && [dict get $after $pin] < $allowance} {
      lappend lost [list $pin $slack [dict get $after $pin]]
    }
  }
  puts $out "flops that lost the allowance: [llength $lost]"
  foreach item [lrange $lost 0 19] {
    puts $out [format "  %s %.3f -> %.3f" {*}$item]
  }
  close $out
  puts [format "downsizing: %.1f um2 removed, %d flops lost the allowance" [expr {$area_before - $area_after}] [llength $lost]]
  if {[llength $lost]} {
    error "[llength $lost] flops fell below the fix allowance in downsizing, see $file"
  }
}

# Greedy downsizing: every logic cell whose pins all have the allowance and some to spare takes the
# next smaller drive of its kind, and keeps it only if its pins still have the allowance and its
# output slew stays within the given bound. Clock, dont_touch, spare and fixed cells keep their size.
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && $pin ne "NULL"} { lappend pins $pin }
  }
  return $pins
}

proc worst_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc downsize_cells {allowance slew_limit} {
  set db [ord::get_db]
  set spare [expr {$allowance + 0.05}]
  set changed 0
  set tried 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive] || $drive <= 1} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^sg13g2_(dlygate|slgcp|lgcp|sdf|df|dll|tie|antenna|fill|decap)} $master]} continue
    set name [$inst getName]
    if {[string match spare_* $name] || [string match clkbuf_* $name]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    # Untimed cells, such as the scan enable tree under case analysis, keep their size.
    set pins [signal_pins $inst]
    set worst [worst_pin_slack $pins]
    if {![llength $pins] || $worst < $spare || $worst > 1e29} continue
    set smaller ""
    foreach size {1 2 4} {
      if {$size >= $drive} break
      set candidate [$db findMaster ${kind}_$size]
      if {$candidate ne "NULL"} { set smaller $candidate; break }
    }
    if {$smaller eq ""} continue
    incr tried
    set original [$inst getMaster]
    $inst swapMaster $smaller
    set slew_ok 1
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slew_limit} { set slew_ok 0 }
    }
    if {[worst_pin_slack $pins] < $allowance || !$slew_ok} {
      $inst swapMaster $original
    } else {
      incr changed
    }
  }
  puts "downsizing: $changed of $tried cells took a smaller drive"
}
