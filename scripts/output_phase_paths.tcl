# Startpoints of the core_clk paths to the host pins, held to the coder's output register
source flow/settings.tcl

# design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(PHASE_NETLIST)
link_design $top
read_sdc sdc/func.sdc

# The timer leaves the arcs from clear and preset pins to the flop outputs off by default. We turn
# them on, so that a register that clears the output flops becomes a startpoint of the host pins.
set sta_preset_clear_arcs_enabled 1

# names
# Synthesis writes u_core/u_run_length_coder/out_data[3]$_DFFE_PN0P_, the layout the same name
# escaped (\u_core/...), and other flows may write dots or out_data_reg_3_. Names are compared with
# backslashes dropped and dots read as slashes, and each output flop is matched to its host pin.
proc plain_name {name} {
  string map [list \\ "" . /] $name
}

proc register_bit {instance} {
  set pattern {^u_core/u_run_length_coder/out_(valid|data)(?:_reg)?(?:\[(\d+)\]|_(\d+)_?)?(?:_reg)?(?:\$|$)}
  if {![regexp $pattern [plain_name $instance] -> field bracket underscore]} {
    return ""
  }
  set index $bracket$underscore
  if {$field eq "valid" && $index eq ""} {
    return out_valid
  }
  if {$field eq "data" && $index ne ""} {
    return "out_data\[$index\]"
  }
  return ""
}

proc chip_reset_flop {instance} {
  regexp {^u_core/u_chip_reset_sync/[^/]+$} [plain_name $instance]
}

# fanin walk
# The walk goes back from a host pin through wires, cells, latch data and clear pins to register
# clock pins and input ports, with no limit on path counts. It follows each arc's transitions and
# skips the arcs that the case analysis or the constraints turn off, as the timer does, so a clear
# pin passes only its asserting edge. Each state also records whether the route has passed an
# output flop's clear pin.
set followed_roles {wire combinational {tristate enable} {tristate disable} {Reg Set/Clr} {Latch D to Q}}
set launching_roles {{Reg Clk to Q} {Latch En to Q}}

proc route_pins {parents state} {
  set pins {}
  while {$state ne ""} {
    set pin [[lindex $state 0] pin]
    if {[sta::Pin_is_load $pin] && ![sta::Pin_is_top_level_port $pin]} {
      lappend pins [get_full_name $pin]
    }
    set state [dict get $parents $state]
  }
  return $pins
}

proc fanin_startpoints {port} {
  global followed_roles launching_roles
  set vertex [lindex [sta::Pin_vertices [sta::get_port_pin $port]] 0]
  set parents [dict create]
  set queue {}
  foreach transition {rise fall} {
    dict set parents [list $vertex $transition 0] ""
    lappend queue [list $vertex $transition 0]
  }
  set found [dict create]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set state [lindex $queue $index]
    lassign $state vertex transition cleared
    set pin [$vertex pin]
    set starts {}
    set edges [$vertex in_edge_iterator]
    set inputs 0
    while {[$edges has_next]} {
      set edge [$edges next]
      incr inputs
      if {[$edge is_disabled_constant] || [$edge is_disabled_constraint] ||
          [$edge is_disabled_cond_default] || [$edge is_disabled_bidirect_inst_path]} {
        continue
      }
      set role [$edge role]
      set arcs [lmap arc [$edge timing_arcs] {
        if {[$arc to_edge_name] ne $transition} continue
        $arc from_edge_name
      }]
      if {$arcs eq ""} continue
      if {$role in $launching_roles} {
        lappend starts [$edge from_pin]
        continue
      }
      if {$role ni $followed_roles} continue
      set through $cleared
      if {$role eq "Reg Set/Clr" && [register_bit [get_full_name [sta::Pin_instance [$edge to_pin]]]] ne ""} {
        set through 1
      }
      foreach from_transition [lsort -unique $arcs] {
        set next [list [$edge from] $from_transition $through]
        if {![dict exists $parents $next]} {
          dict set parents $next $state
          lappend queue $next
        }
      }
    }
    $edges finish
    if {$inputs == 0 && [sta::Pin_is_top_level_port $pin]} {
      lappend starts $pin
    }
    foreach start $starts {
      if {![dict exists $found $start] || ($cleared == 0 && [lindex [dict get $found $start] 0] == 1)} {
        dict set found $start [list $cleared [route_pins $parents $state]]
      }
    }
  }
  return $found
}

# startpoints of every pin
# A startpoint keeps the first host pin it reaches and its route there, unless a later pin shows a
# route that misses the output flops' clear pins. Startpoints are held by instance or port name,
# because the walk ends at a register's clock pin and the timer's path at its output.
proc startpoint_name {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [get_full_name $pin]
  }
  get_full_name [sta::Pin_instance $pin]
}

set host_ports [get_ports {out_valid out_data[*]}]
set startpoints [dict create]
set pin_registers [dict create]
foreach port $host_ports {
  set port_name [get_full_name $port]
  dict for {start record} [fanin_startpoints $port] {
    lassign $record cleared route
    set key [startpoint_name $start]
    if {![sta::Pin_is_top_level_port $start] &&
        [register_bit [get_full_name [sta::Pin_instance $start]]] eq $port_name} {
      dict set pin_registers $port_name $start
    }
    if {![dict exists $startpoints $key] ||
        ($cleared == 0 && [lindex [dict get $startpoints $key] 2] == 1)} {
      dict set startpoints $key [list $start $port_name $cleared $route]
    }
  }
}

# launching clocks
proc launching_clocks {start endpoints} {
  if {![sta::Pin_is_top_level_port $start]} {
    set names [lsort -unique [lmap clock [get_property $start clocks] {get_name $clock}]]
    return [expr {$names eq "" ? "{no clock}" : $names}]
  }
  set names {}
  set ends [find_timing_paths -from [sta::Pin_port $start] -to $endpoints -path_delay max \
    -unconstrained -group_path_count 10000 -endpoint_path_count 1000]
  foreach end $ends {
    set clock [get_property $end startpoint_clock]
    lappend names [expr {$clock in {"" NULL} ? "no clock" : [get_name $clock]}]
  }
  return [lsort -unique $names]
}

# timer listing
# The timer's own core_clk paths must show no startpoint that the walk missed. Its count limits are
# generous, and a pin that reaches them is counted in the summary.
set group_limit 100000
set endpoint_limit 10000
set timer_ends [find_timing_paths -from [get_clocks core_clk] -to $host_ports -path_delay max \
  -group_path_count $group_limit -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint]
set timer_counts [dict create]
foreach end $timer_ends {
  set start [get_property $end startpoint]
  set endpoint [get_full_name [get_property $end endpoint]]
  dict incr timer_counts $endpoint
  if {![dict exists $startpoints [startpoint_name $start]]} {
    set route {}
    foreach point [lrange [get_property $end points] 1 end-1] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_load $pin]} { lappend route [get_full_name $pin] }
    }
    dict set startpoints [startpoint_name $start] [list $start $endpoint unwalked $route]
  }
}
set timer_limited [llength [dict filter $timer_counts value $endpoint_limit]]

# verdicts
set failures 0
set register_count 0
set reset_count 0
set other_count 0
set core_count 0
foreach name [lsort -dictionary [dict keys $startpoints]] {
  lassign [dict get $startpoints $name] start endpoint cleared route
  set clocks [launching_clocks $start [get_ports $endpoint]]
  if {"core_clk" ni $clocks && $cleared ne "unwalked"} {
    incr other_count
    puts "skip $name -> $endpoint, launched by [join [expr {$clocks eq "" ? "{no timed path}" : $clocks}] {, }]"
    continue
  }
  incr core_count
  if {$cleared ne "unwalked" && ![sta::Pin_is_top_level_port $start]} {
    if {[register_bit $name] ne ""} {
      incr register_count
      puts "register $name -> $endpoint"
      continue
    }
    if {[chip_reset_flop $name] && $cleared == 1} {
      incr reset_count
      puts "chip reset $name -> $endpoint through [join $route]"
      continue
    }
  }
  incr failures
  puts "FAIL $name -> $endpoint through [join $route]"
}

# output register
foreach port $host_ports {
  set port_name [get_full_name $port]
  if {![dict exists $pin_registers $port_name]} {
    incr failures
    puts "FAIL $port_name: no output register flop drives it"
    continue
  }
  set flop [dict get $pin_registers $port_name]
  if {"core_clk" ni [launching_clocks $flop $port]} {
    incr failures
    puts "FAIL $port_name: its output register flop [get_full_name [sta::Pin_instance $flop]] is not clocked by core_clk"
  }
}
if {[llength $timer_ends] == 0} {
  incr failures
  puts "FAIL no core_clk path to the host pins"
}

puts "output phase paths: $core_count startpoints launched by core_clk ($register_count output register\
  flops, $reset_count chip reset flops through the clear pins), $other_count not launched by core_clk,\
  [llength $timer_ends] core_clk paths listed by the timer ($timer_limited pins at its limit), $failures failures"
if {$failures} {
  puts FAIL
  exit 1
}
puts PASS
