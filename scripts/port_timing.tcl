# Setup and hold at the chip's ports in func mode at one corner, read either from a hand-off Liberty
# view as a black box on the board (PORT_MODEL) or from the routed layout and a SPEF (PORT_DB, PORT_SPEF)
source flow/settings.tcl
source flow/signoff_libs.tcl

set corner $::env(PORT_CORNER)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
# The flat session that the views are held to times the cells as the views do. The nominal one is
# held to the layout's own reports, which use the kit's Liberty.
if {[info exists ::env(PORT_CELLS)] && $::env(PORT_CELLS) eq "signoff"} {
  set libs [signoff_libs $libs]
}
set out_file $::env(PORT_OUT)
file mkdir [file dirname $out_file]

# One corner a session, since a forwarded clock mixes corners otherwise.
define_corners $corner

if {[info exists ::env(PORT_MODEL)]} {
  set source_name [file tail $::env(PORT_MODEL)]

  # The chip's abstract lies beside its Liberty views. The board's driver is a pad of the kit's I/O
  # library.
  read_lef $tech_lef
  read_lef [file join [file dirname $::env(PORT_MODEL)] $top.lef]
  read_liberty [lsearch -inline $libs *sg13g2_io_*]
  read_liberty $::env(PORT_MODEL)
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    error "$source_name holds [llength $cells] cells named $top"
  }

  # board netlist: the chip alone, each pin on a port of its own name
  set buses {}
  set scalars {}
  set directions {}
  foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus $direction
    } elseif {![regexp {\[} $name]} {
      dict set directions $name $direction
      lappend scalars $name
    }
  }
  set scalars [lmap name $scalars { if {[dict exists $buses $name]} continue; set name }]
  set board_file [file rootname $out_file].v
  set stream [open $board_file w]
  set names [concat $scalars [dict keys $buses]]
  puts $stream "module ${top}_board ([join $names {, }]);"
  foreach name $scalars {
    puts $stream "  [dict get $directions $name] $name;"
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    puts $stream "  [dict get $directions $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
  }
  puts $stream "  $top u_chip ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $board_file
  link_design ${top}_board
} else {
  set source_name [file tail $::env(PORT_DB)]
  read_db $::env(PORT_DB)
  foreach lib $libs { read_liberty $lib }
}

set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(PORT_MODEL)]} {
  read_spef $::env(PORT_SPEF)
  set source_name "$source_name with [file tail $::env(PORT_SPEF)]"
}

# The worst path of a side through a port: its slack, whether a port budget on a clock (clock) or a
# bare set_max_delay (bound) times it, and for an output on a clock its arrival at the port from the
# launching edge and the latency of the clock that captures it, all in ns.
proc worst_path {port side} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    if {[llength $worst] && $slack >= [lindex $worst 0]} continue
    set kind [expr {[$end is_path_delay] ? "bound" : "clock"}]
    set data -
    set clock -
    if {$direction eq "output" && [$end is_output_delay]} {
      set data [format %.4f [get_property [lindex [get_property $end points] end] arrival]]
      set clock [format %.4f [expr {[$end target_clk_delay] * 1e9}]]
    }
    set worst [list $slack $kind $data $clock]
  }
  if {![llength $worst]} { return {- - - -} }
  lset worst 0 [format %.4f [lindex $worst 0]]
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set stream [open $out_file w]
puts $stream "# ports of $top in func mode at the $corner corner, from $source_name"
puts $stream [join {port direction setup_ns setup_by setup_data_ns setup_clock_ns hold_ns hold_by hold_data_ns hold_clock_ns} \t]
set timed 0
foreach name [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} continue
  set setup [worst_path $port max]
  set hold [worst_path $port min]
  if {[lindex $setup 0] ne "-" || [lindex $hold 0] ne "-"} { incr timed }
  puts $stream [join [concat [list $name $direction] $setup $hold] \t]
}
close $stream
if {!$timed} {
  error "no port of $source_name has a timed path"
}
puts "$timed ports timed at $corner from $source_name, written to $out_file"
