# Scan flops in place of plain flops, before the power grid
source flow/settings.tcl
set_thread_count $threads
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The synchronizer and reset synchronizer stages and the shift phase counter stay plain flops, since
# they sit on the ungated roots and the phase counter steers the shift itself.
proc kept_plain {name} {
  expr {[regexp {^u_core/(.+/)?u_\w+_sync/[^/]+$} $name] || [string match u_core/u_test_control/* $name]}
}

# scan enable and a low scan input
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "pad_scan_en drives no net"
}
set scan_input [odb::dbNet_create $block scan_input_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_input_tie]
[$tie findITerm L_LO] connect $scan_input

# flops found by master
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_df* $master]} continue
  if {[kept_plain [$inst getName]]} {
    dict lappend kept $master [$inst getName]
    continue
  }
  set twin [$db findMaster sg13g2_s[string range $master 7 end]]
  if {$twin eq "NULL"} {
    error "flop master $master has no scan twin"
  }
  dict lappend swapped $master $inst
}

# Each flop is replaced by an instance of the same name, since the scan twin has two more pins than
# the master swap of the database allows.
set swap_count 0
dict for {master insts} $swapped {
  set twin [$db findMaster sg13g2_s[string range $master 7 end]]
  foreach inst $insts {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $scan_input
    incr swap_count
  }
  puts [format "swapped %5d %s to %s" [llength $insts] $master [$twin getName]]
}
set kept_count 0
dict for {master names} $kept {
  puts [format "kept    %5d %s" [llength $names] $master]
  foreach name [lsort $names] { puts "  $name" }
  incr kept_count [llength $names]
}
puts "scan flops $swap_count, plain flops $kept_count, scan enable on net [$scan_enable getName]"
if {$swap_count == 0} {
  error "no flop was swapped"
}

write_db $layout_dir/1_scan.odb
write_verilog $layout_dir/1_scan.v
