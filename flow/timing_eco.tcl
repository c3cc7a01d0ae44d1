# Timing ECO of release 1.3 on release 1.2's final layout, one step a session:
#   view     times one mode at one corner in release 1.3's view and lists what a trim would touch
#   edits    chooses the edit list from the views, before anything is changed
#   apply    makes the edits and routes the changed nets with every other signal net held
#   report   times the final layout in one mode at one corner in release 1.3's view
source flow/settings.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/release13.tcl
set_thread_count $backend_threads

set step $::env(ZSR_STEP)
set start_db $::env(ZSR_ECO_START)
file mkdir $layout_dir

# Hold cells between an input pad and the register it feeds. The clock tree stage pads them for the
# tester's hold in capture and shift in a session with both corners loaded, where the test clock
# takes the slow corner's latency at the fast one too, so the padding outgrows what one corner at a
# time asks for and eats into the 5 ns bound of the functional mode.
# The hold repair can put a buffer among them, which the walk passes but never removes.
set trim_ports {host_ready}
set trim_masters {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set pass_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc chain_cells {port} {
  set iterm [[[ord::get_db_block] findInst pad_$port] findITerm p2c]
  set net [$iterm getNet]
  set cells {}
  while 1 {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $::trim_masters && $master ni $::pass_masters} {
      return [list $cells "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"]
    }
    if {$master in $::trim_masters} { lappend cells [$inst getName] }
    set net [[lindex [output_iterms $inst] 0] getNet]
  }
  error "the path from pad_$port does not end on a single register pin"
}

# The end's worst path in this session, with the delay of each cell on it
proc path_figures {pin side} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $side]
  if {![llength $path]} { return {} }
  set arrivals {}
  foreach point [get_property [lindex $path 0] points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  list [get_property [lindex $path 0] slack] $arrivals
}

switch $step {
  view {
    set mode $::env(ZSR_MODE)
    set corner $::env(ZSR_CORNER)
    define_corners $corner
    read_db $start_db
    foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] { read_liberty $lib }
    r13_constraints $mode
    r13_parasitics $corner $layout_dir/view_${mode}_$corner.spef
    file delete $layout_dir/view_${mode}_$corner.spef
    report_stage_timing "release 1.2 in release 1.3's view, $mode $corner"

    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set out [open $layout_dir/view_${mode}_$corner.tsv w]
    puts $out "# $mode $corner, $side paths"
    foreach port $trim_ports {
      lassign [chain_cells $port] cells end
      set figures [path_figures $end $side]
      if {![llength $figures]} {
        puts $out "end\t$port\t$end\tunchecked"
        continue
      }
      lassign $figures slack arrivals
      puts $out "end\t$port\t$end\t$slack"
      foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/X]} {
          error "$name is not on the worst $side path to $end"
        }
        set delay [expr {[dict get $arrivals $name/X] - [dict get $arrivals $name/A]}]
        puts $out "cell\t$port\t$name\t[[$inst getMaster] getName]\t$delay"
      }
    }
    close $out
  }

  edits {
    # A hold cell goes while the hold slack at fast that would be left, in capture and in shift, stays
    # above the slack that the bound at slow would then have: the two margins meet as near as whole
    # cells allow. The largest delay at slow goes first.
    set edits {}
    foreach port $trim_ports {
      set bound ""
      set delays {}
      foreach view {func_slow capture_fast shift_fast} {
        set stream [open $layout_dir/view_$view.tsv r]
        foreach line [split [read $stream] \n] {
          set fields [split $line \t]
          if {[lindex $fields 1] ne $port} continue
          if {[lindex $fields 0] eq "end"} {
            dict set slack $view [lindex $fields 3]
          } else {
            dict set delays [lindex $fields 2] $view [lindex $fields 4]
            dict set masters [lindex $fields 2] [lindex $fields 3]
          }
        }
        close $stream
      }
      set bound [dict get $slack func_slow]
      set hold [expr {min([dict get $slack capture_fast], [dict get $slack shift_fast])}]
      puts "$port: bound slack $bound ns at slow, hold slack $hold ns at fast, [dict size $delays] hold cells"
      set order [lsort -real -decreasing -index 1 [lmap {name views} $delays { list $name [dict get $views func_slow] }]]
      foreach item $order {
        lassign $item name slow
        set fast [expr {max([dict get $delays $name capture_fast], [dict get $delays $name shift_fast])}]
        if {$hold - $fast < $bound + $slow} continue
        set bound [expr {$bound + $slow}]
        set hold [expr {$hold - $fast}]
        lappend edits [list remove $name [dict get $masters $name] $port $slow $fast $bound $hold]
      }
      puts "$port: [llength $edits] cells to remove, bound slack then $bound ns, hold slack $hold ns"
    }

    # Release 1.2 is laid out in the flow's old view, so a func path can miss setup at slow in this
    # one. Such paths get larger cells of the same kind, chosen in a session of this view, with no
    # cell added or removed.
    define_corners slow
    read_db $start_db
    foreach lib $slow_libs { read_liberty $lib }
    r13_constraints func
    r13_parasitics slow $layout_dir/edits_func_slow.spef
    file delete $layout_dir/edits_func_slow.spef
    set_dont_use $dont_use
    with_output_to_variable text { report_worst_slack -max -digits 3 }
    set worst [lindex [string trim $text] end]
    puts "func slow: worst setup slack $worst ns, repair margin $r13_setup_margin ns"
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    # The repair takes its sizing back on these paths, so each cell of a worst path, the largest
    # delay first, tries the larger drives of its kind, and keeps the one that gives its end the most
    # slack, until the ends meet the margin or no change gains.
    set block [ord::get_db_block]
    set rounds 0
    while {$worst < $r13_setup_margin && $rounds < 40} {
      incr rounds
      set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
      set end [get_property $path endpoint]
      puts "round $rounds: [get_full_name $end] at [format %.3f [get_property $path slack]] ns"
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set inst [$block findInst [file dirname $pin]]
        if {$inst ne "NULL" && $previous ne "" && [lindex $previous 0] eq $inst} {
          lappend cells [list $inst [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list $inst $arrival]
      }
      set gained 0
      foreach item [lsort -real -decreasing -index 1 $cells] {
        set inst [lindex $item 0]
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> kind drive] || [string match sg13g2_s?df* $master]
            || [string match sg13g2_dly* $master] || [$inst isDoNotTouch]} continue
        set best $master
        set best_slack [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
        foreach size {2 4 8 16} {
          if {$size <= $drive || [set candidate [[ord::get_db] findMaster ${kind}_$size]] eq "NULL"} continue
          if {"${kind}_$size" in $dont_use} continue
          $inst swapMaster $candidate
          set slack [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] slack]
          if {$slack > $best_slack + 0.001} {
            set best ${kind}_$size
            set best_slack $slack
          }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        if {$best ne $master} {
          set gained 1
          break
        }
      }
      with_output_to_variable text { report_worst_slack -max -digits 3 }
      set worst [lindex [string trim $text] end]
      if {!$gained} break
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict get $sizes $name] ne $master} { lappend edits [list resize $name [dict get $sizes $name] $master] }
    }
    puts "func slow: [llength [lsearch -all -index 0 $edits resize]] cells to resize, worst setup slack then $worst ns"
    set out [open $layout_dir/timing_edits.tsv w]
    puts $out "# edit\tcell\tmaster\tport\tdelay_slow_ns\tdelay_fast_ns\tbound_slack_after_ns\thold_slack_after_ns"
    foreach edit $edits { puts $out [join $edit \t] }
    close $out
  }

  apply {
    source flow/eco_route.tcl
    define_corners slow
    read_db $start_db
    foreach lib $slow_libs { read_liberty $lib }
    source $rc_settings
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }

    set block [ord::get_db_block]
    set before [instance_states]
    set nets_before [net_states]
    remove_fillers
    global_route -start_incremental

    # A removed hold cell's loads move to its input net, and its output net goes with it.
    set stream [open $layout_dir/timing_edits.tsv r]
    set removed {}
    set resized {}
    foreach line [split [read $stream] \n] {
      if {$line eq "" || [string match #* $line]} continue
      lassign [split $line \t] edit name from to
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name" }
      if {$edit eq "resize"} {
        if {[[$inst getMaster] getName] ne $from} { error "$name is no $from" }
        $inst swapMaster [[ord::get_db] findMaster $to]
        lappend resized $name
        continue
      }
      if {$edit ne "remove"} { error "unknown edit $edit" }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend removed $name
    }
    close $stream
    puts "cells removed: [llength $removed] $removed"
    puts "cells resized: [llength $resized]"

    # A larger cell finds a legal place next to where it stood, every other cell held.
    if {[llength $resized]} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked { $inst setPlacementStatus PLACED }
    }

    set changed [changed_instances $before]
    set touched [destroy_changed_wires $nets_before $changed]
    puts "[dict size $changed] cells new, resized or moved, wires of $touched nets taken up"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect

    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      lappend held $net [hold_net $net]
    }
    puts "[expr {[llength $held] / 2}] nets held"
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

  report {
    set mode $::env(ZSR_MODE)
    set corner $::env(ZSR_CORNER)
    define_corners $corner
    read_db $start_db
    foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] { read_liberty $lib }
    r13_constraints $mode
    r13_parasitics $corner $layout_dir/final_${mode}_$corner.spef
    file delete $layout_dir/final_${mode}_$corner.spef

    set report $layout_dir/final_timing_${mode}_$corner.rpt
    set out [open $report w]
    puts $out "final, mode $mode, corner $corner, release 1.3's view"
    foreach command {
      {report_wns -digits 3}
      {report_tns -digits 3}
      {report_wns -min -digits 3}
      {report_tns -min -digits 3}
    } {
      with_output_to_variable text { {*}$command }
      regexp -line {^[wt]ns .*$} $text line
      puts $out $line
      puts "final $mode $corner $line"
    }
    foreach side {max min} {
      with_output_to_variable text { report_worst_slack -$side -digits 3 }
      puts $out "worst slack $side [lindex [string trim $text] end]"
    }
    close $out
    report_check_types -violators >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -format full_clock_expanded >> $report
  }

  default {
    error "no step $step"
  }
}
