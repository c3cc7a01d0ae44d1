# Hold cells on the paths of the bounded inputs, trimmed on the routed layout to what hold needs
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
set_thread_count $backend_threads

# The tree stage pads these inputs for the tester's hold in capture and shift on estimated wires, and
# the route can leave more hold than they need, all of it taken from the 5 ns bound of func.
set bounded_inputs {host_ready rst_n}
set hold_scenes {capture_fast capture_slow shift_fast shift_slow}

set ::clock_tree_built 1
read_db $layout_dir/6_route.odb
load_view {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
view_extract
report_view_timing "routed"

# The repair's hold cells in the buffer tree of an input's pad, each with the hold cells above it
proc hold_tree {port} {
  set found {}
  set queue [list [list [[[[ord::get_db_block] findInst pad_$port] findITerm p2c] getNet] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net above
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
      set next $above
      if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
        dict set found [$inst getName] $above
        lappend next [$inst getName]
      }
      lappend queue [list [[lindex [output_iterms $inst] 0] getNet] $next]
    }
  }
  return $found
}

# Worst hold slack through a cell in a scene, and the cell's delay on that path
proc through_figures {name scene} {
  set path [find_timing_paths -through [get_pins $name/X] -path_delay min -scene $scene]
  if {![llength $path]} { return {} }
  set arrivals {}
  foreach point [get_property [lindex $path 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  if {![dict exists $arrivals $name/A]} { error "$name/A is not on its own worst hold path in $scene" }
  list [get_property [lindex $path 0] slack] [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
}

# A cell goes, the longest first, while every hold scene keeps the hold margin on every path through
# it. The delay of a removed cell also counts against each cell above or below it, which is
# conservative where their paths part.
set removals {}
set out [open $layout_dir/7_0_trim.rpt w]
puts $out [format "%-12s %-40s %9s %9s %s" input cell delay hold_left result]
foreach port $bounded_inputs {
  set tree [hold_tree $port]
  set figures {}
  dict for {name above} $tree {
    foreach scene $hold_scenes {
      set pair [through_figures $name $scene]
      if {[llength $pair]} { dict set figures $name $scene $pair }
    }
  }
  set order [lsort -real -decreasing -index 1 [lmap name [dict keys $figures] {
    list $name [tcl::mathfunc::max {*}[lmap scene [dict keys [dict get $figures $name]] { lindex [dict get $figures $name $scene] 1 }]]
  }]]
  set taken {}
  foreach item $order {
    set name [lindex $item 0]
    set left {}
    foreach scene [dict keys [dict get $figures $name]] {
      lassign [dict get $figures $name $scene] slack delay
      foreach other [dict keys $taken] {
        if {$other in [dict get $tree $name] || $name in [dict get $tree $other]} {
          set slack [expr {$slack - [dict get $taken $other $scene]}]
        }
      }
      lappend left [expr {$slack - $delay}]
    }
    set worst [tcl::mathfunc::min {*}$left]
    set delay [lindex $item 1]
    if {$worst < $hold_margin} {
      puts $out [format "%-12s %-40s %9.3f %9.3f %s" $port $name $delay $worst kept]
      continue
    }
    foreach scene [dict keys [dict get $figures $name]] {
      dict set taken $name $scene [lindex [dict get $figures $name $scene] 1]
    }
    lappend removals [[ord::get_db_block] findInst $name]
    puts $out [format "%-12s %-40s %9.3f %9.3f %s" $port $name $delay $worst removed]
  }
}
close $out
puts [read [set stream [open $layout_dir/7_0_trim.rpt]]]
close $stream

if {![llength $removals]} {
  puts "no trim: every bounded input's hold cells are needed"
  write_db $layout_dir/7_0_trim.odb
  exit
}

# A removed cell's loads move to its input net, and its output net goes with it.
set before [instance_states]
set nets_before [net_states]
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
foreach inst $removals {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "[llength $removals] hold cells removed"
reroute_changes $before $nets_before $layout_dir/7_0_trim_drc.rpt
check_antennas -report_file $layout_dir/7_0_trim_antenna.rpt
check_placement -verbose
check_supplies

view_extract
report_view_timing "after the trim"
write_db $layout_dir/7_0_trim.odb
