# Clock trees, the early SRAM clock and timing repair at the slow and fast corners
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads
if {$signoff_view} {
  read_db $layout_dir/3_place.odb
  load_view {slow fast}
  # The data outputs' hold against out_clk is padded ahead of their pads by the next stage, one
  # corner at a time, so this stage's hold repair leaves them alone.
  set_mode func
  set_false_path -hold -to [get_ports $host_outputs]
} else {
  define_corners slow fast
  read_db $layout_dir/3_place.odb
  read_corner_libraries
  read_flow_constraints
  source $rc_settings
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# SRAM clock pins off the register tree
# The macros take their clock from the root ahead of the register tree, so their pins leave the root
# net now and get a tree of their own once the register tree stands.
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm $sram_clock_pin]
  if {$power_recovery} {
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {[[$gate getMaster] getName] ne $clock_gate_master} {
      error "[$inst getName] takes its clock from [$gate getName], not from a page gate"
    }
    dict lappend sram_gates [$gate getName] $pin
  }
  $pin disconnect
  lappend sram_pins $pin
}
puts "[llength $sram_pins] SRAM clock pins taken off the root"

# SRAM page gates
# The page gates leave the root net until the register trees stand, and then join it beside the
# root multiplexer, so that only the multiplexer's own net runs ungated to them.
dict for {name pins} $sram_gates {
  [[$block findInst $name] findITerm CLK] disconnect
}
if {[dict size $sram_gates]} {
  puts "[dict size $sram_gates] SRAM page gates taken off the root"
}

# unit gates beside their root
# Every gate, one for each unit or one for each scan group, and its root mux gather at the gates'
# middle, so that only a short stretch of each clock runs ungated.
set clock_roots_found {}
foreach root $clock_roots {
  set mux [$block findInst $root]
  if {$mux eq "NULL"} {
    error "clock root $root not found"
  }
  set root_net [[lindex [output_iterms $mux] 0] getNet]
  set gates [gates_on $root_net]
  if {![llength $gates]} {
    error "no $clock_gate_master on the net of $root"
  }
  lassign [centroid $gates] x y
  $mux setLocation $x $y
  foreach gate $gates {
    $gate setLocation $x $y
  }
  puts "$root: [llength $gates] clock gates gathered at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  lappend clock_roots_found $mux
}

# scan enable tree
rebuild_scan_enable_tree pad_scan_en
global_connect
detailed_placement
estimate_parasitics -placement

# register trees
# Gates are not copied, since each stands for a scan group. The skew bound keeps the registers on
# port paths near the mean arrival. The tree builder would move the gates back to their sinks, so
# in the base of revision 2 the gathered ones are held until it is done.
if {$power_recovery} {
  foreach mux $clock_roots_found {
    foreach gate [gates_on [[lindex [output_iterms $mux] 0] getNet]] { $gate setPlacementStatus FIRM }
  }
}
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew -no_gate_clones
report_cts -out_file $layout_dir/4_cts_tree.rpt

# test clock to the root multiplexers
# The tree builder balances the test clock's phase flops against every register behind the root
# multiplexers, and so leaves the multiplexers' test inputs five buffers and 1.0 ns from the pad.
# In the base of revision 2 every register clocks later by the delay below its gate, so the scan
# outputs in capture and shift need that time back: a buffer beside the pad and one beside each
# multiplexer take the test clock there directly, and the tree's branch to each input goes.
if {$power_recovery} {
  set pad_net [[[$block findInst $test_clock_pad] findITerm p2c] getNet]
  lassign [centroid [list [$block findInst $test_clock_pad]]] pad_x pad_y
  set trunk [add_buffer $test_clock_buffer test_clock_trunk $pad_net {} $pad_x $pad_y]
  set trunk_net [[$trunk findITerm X] getNet]
  foreach mux $clock_roots_found {
    set pin [$mux findITerm A1]
    set branch [$pin getNet]
    lassign [centroid [list $mux]] mux_x mux_y
    set name test_clock_[regsub -all {\W+} [regsub {^u_core/u_} [regsub {/u_cell$} [$mux getName] {}] {}] _]
    add_buffer $test_clock_buffer $name $trunk_net [list $pin] $mux_x $mux_y
    # the branch's buffers that now drive nothing
    while {$branch ne "NULL" && $branch ne $pad_net && [llength [$branch getITerms]] == 1} {
      set driver [[$branch getFirstOutput] getInst]
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $branch
      set branch $above
    }
  }
  foreach cell [list test_clock_trunk] { set_dont_touch [get_cells $cell] }
  puts "test clock: a trunk buffer beside the pad and one beside each of [llength $clock_roots_found] root multiplexers"
}

# SRAM clock tree
set core_mux [lindex $clock_roots_found 0]
set root_net [[lindex [output_iterms $core_mux] 0] getNet]
if {$power_recovery} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} { $inst setPlacementStatus PLACED }
  }
  lassign [centroid [list $core_mux]] x y
  dict for {name pins} $sram_gates {
    set gate [$block findInst $name]
    [$gate findITerm CLK] connect $root_net
    $gate setLocation $x $y
    # A page's three macros sit side by side, so one buffer beside them drives their pins, behind a
    # buffer at the gate that drives the wire from the root.
    set prefix sram_clock_[regsub -all {\W+} [regsub {^u_core/u_} [regsub {/u_cell$} $name {}] {}] _]
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [pin_centroid $pins] page_x page_y
    set page_buffer [add_buffer $sram_clock_buffer ${prefix}_page $gate_net $pins $page_x $page_y]
    set root_buffer [add_buffer $sram_clock_buffer ${prefix}_root $gate_net [list [$page_buffer findITerm A]] $x $y]
    foreach cell [list $page_buffer $root_buffer] { set_dont_touch [get_cells [$cell getName]] }
    puts "SRAM clock of $name: [llength $pins] pins under a page buffer and a root buffer"
  }
  # Every gate's output is a clock net, those of the page gates and the register-level gates too,
  # whose nets the tree builder did not make.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { $net setSigType CLOCK }
  }
} else {
  build_sram_tree $root_net $sram_pins $sram_clock_buffer sram_clock
}
global_connect
detailed_placement

# Port budgets count from the tree, so the constraints are read again with the tree built.
set ::clock_tree_built 1
if {$signoff_view} {
  view_propagate
  set_mode func
} else {
  read_flow_constraints
}
estimate_parasitics -placement

# register trees behind the SRAM clock
# Buffers go in at the root, ahead of every register, until the SRAM clock leads the mean register
# by the planned advance at the slow corner.
set delays {}
lassign [centroid [list $core_mux]] x y
if {$power_recovery} {
  # One delay cell at a time goes behind every core unit gate and its clones, ahead of the gate's
  # whole tree.
  set delayed_gates {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_core/u_([join $register_delay_units |])(_group\\d)?_gate/u_cell\$" [$inst getName]]} {
      lappend delayed_gates $inst
    }
  }
  puts "[llength $delayed_gates] core unit gates take the register delay"
  # Each round takes the cell whose step, as last measured, lands the advance nearest the middle of
  # its range, since every register's latency, and so the scan outputs' paths, grows with it. Rounds
  # go on inside the range while one brings the advance nearer the middle, because the routed gain
  # varies between layouts and an advance at the range's edge may not hold.
  set round 0
  set advance [sram_advance $view_scene_slow]
  set steps $register_delay_steps
  set least [expr {$sram_advance_least - $sram_advance_routed_gain}]
  set most [expr {$sram_advance_most - $sram_advance_routed_gain}]
  set middle [expr {($least + $most) / 2.0}]
  while {$round < 8} {
    set cell ""
    set best inf
    dict for {candidate step} $steps {
      set miss [expr {abs($advance + $step - $middle)}]
      if {$miss < $best} {
        set best $miss
        set cell $candidate
      }
    }
    if {$advance >= $least && $best >= abs($advance - $middle)} {
      break
    }
    foreach gate $delayed_gates {
      set net [[$gate findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
      }
      lassign [centroid [list $gate]] gate_x gate_y
      set name [regsub {/u_cell$} [$gate getName] {}]_delay_$round
      lappend delays [add_buffer $cell $name $net $loads $gate_x $gate_y]
    }
    incr round
    estimate_parasitics -placement
    set before $advance
    set advance [sram_advance $view_scene_slow]
    # The first round also takes each tree's load off its gate, so its step is not the cell's own.
    if {$round > 1} {
      dict set steps $cell [expr {$advance - $before}]
    }
    puts [format "register delay round %d: %s, SRAM advance %.3f ns" $round $cell $advance]
  }
  if {$advance < $least || $advance > $most} {
    error [format "SRAM advance %.3f ns at slow after %d rounds, outside %.2f to %.2f ns on placement" $advance \
      $round $least $most]
  }
} else {
while {[sram_advance $view_scene_slow] < $sram_advance_least && [llength $delays] < 4} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "sram_clock_root"} continue
    lappend loads $iterm
  }
  lappend delays [add_buffer $sram_clock_buffer register_clock_delay_[llength $delays] $root_net $loads $x $y]
  estimate_parasitics -placement
}
}
# link root's test input behind the core units' delay
# In capture and shift the link registers clock on the same test clock as the delayed core units,
# and the port registers' arrivals must stay within 0.5 ns of their mean. Delay cells on the link
# multiplexer's test input, which runs in the test modes alone, bring the link registers up until
# the earliest is within the target of the mean at slow.
if {$power_recovery} {
  set link_mux [lindex $clock_roots_found 1]
  lassign [centroid [list $link_mux]] link_x link_y
  set link_delays 0
  while {$link_delays < 6} {
    lassign [arrival_figures [clock_sinks test_clk] test_clk capture_slow] count low mean high
    puts [format "test clock at slow: %d registers from %.3f to %.3f ns, mean %.3f ns" $count $low $high $mean]
    if {$mean - $low <= $test_clock_skew_target} break
    set pin [$link_mux findITerm A1]
    lappend delays [add_buffer [lindex $register_delay_cells 0] test_clock_link_delay_$link_delays [$pin getNet] \
      [list $pin] $link_x $link_y]
    incr link_delays
    estimate_parasitics -placement
  }
  puts "$link_delays delay cells on the link root's test input"
}
foreach delay $delays { set_dont_touch [get_cells [$delay getName]] }
puts "[llength $delays] buffers ahead of the register trees"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree $layout_dir/4_cts_clock.rpt "after the tree" {core_clk link_clk}

# slew, load and fanout after the tree
repair_design

# setup, then hold with margin
# Repair closes the ends it can reach where a few stay behind.
set_opt_config -close_reachable 1
repair_timing -setup {*}$setup_repair_margin
set before_hold [core_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree $layout_dir/4_cts_clock.rpt "after repair" {core_clk link_clk} a

# downsizing
# After the last full repair, cells on paths with slack go down in size, but no register path that
# had the spare cells' fix allowance above the repair margin may fall below it.
if {$power_recovery} {
  set allowance [expr {$spare_fix_allowance + $place_setup_margin}]
  set slacks_before [register_slacks]
  set area_before [core_cell_area]
  downsize_cells $allowance $downsize_slew_limit
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  set slacks_after [register_slacks]
  report_sizing $layout_dir/4_cts_sizing.rpt $slacks_before $slacks_after $area_before [core_cell_area] $allowance
  report_clock_tree $layout_dir/4_cts_clock.rpt "after sizing" {core_clk link_clk} a
}
file delete $layout_dir/4_cts_cells.rpt
report_added_cells $layout_dir/4_cts_cells.rpt "hold repair" $before_hold

report_wns
report_tns
report_wns -min
report_tns -min
check_supplies
write_db $layout_dir/4_1_cts.odb
