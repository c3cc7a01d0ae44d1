# Worst setup and hold of one mode at one corner in the flat timing of the hand-off: the final
# database on a hand-off SPEF, with the cell Liberty that the views are timed with
source flow/settings.tcl
source flow/signoff_libs.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
if {$::env(FLAT_CELLS) eq "platform"} {
  set libs [signoff_libs $libs]
} elseif {$::env(FLAT_CELLS) ne "kit"} {
  error "FLAT_CELLS is platform or kit, not $::env(FLAT_CELLS)"
}

define_corners $corner
read_db $::env(FLAT_DB)
foreach lib $libs { read_liberty $lib }
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)

set out [open $::env(FLAT_OUT) w]
foreach side {max min} {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  set figure [lindex [string trim $text] end]
  if {![string is double -strict $figure]} {
    error "no worst $side slack in $mode at $corner: $text"
  }
  puts $out "$mode\t$corner\t$side\t$figure"
}
close $out
