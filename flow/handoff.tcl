# Hand-off views of the final layout, one view a session
source flow/settings.tcl
source flow/checks.tcl
source flow/signoff_libs.tcl
source flow/pad_nets.tcl
source flow/release13.tcl
set_thread_count $backend_threads

set view $::env(ZSR_VIEW)
set handoff_dir $build_dir/handoff
set final_db $layout_dir/final.odb
set database_name [file tail $final_db]

# Release 1.3 is timed on the kit's cell Liberty and the technology LEF's cut resistances, with the
# pad nets on the bond pad's own load. Releases 1.1 and 1.2 keep sign-off's platform copy.
set release13 [expr {$signoff_view || ([info exists ::env(ZSR_RELEASE)] && $::env(ZSR_RELEASE) eq "1.3")}]
if {$signoff_view} {
  set database_name "the $grade MHz grade's $database_name"
} elseif {$release13} {
  set database_name "release 1.3's $database_name"
}
if {$release13} {
  if {![pad_nets_physical]} {
    error "release 1.3's views need ZSR_PAD_NETS=bond_pad"
  }
}

# The writer's own stamp on the first line gives way to one that names this script, the view and
# the database, so that the committed copies name their generator and nothing of the machine.
proc stamp_view {file open close} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  if {[regexp {^\S+ generated-by: } $text]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
  }
  set stream [open $file w]
  puts $stream [string trimright "$open $::top $::view view, written by flow/handoff.tcl from $::database_name $close"]
  puts -nonewline $stream $text
  close $stream
}

switch -glob $view {
  lef {
    read_db $final_db
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
    stamp_view $handoff_dir/$top.lef # {}
  }

  spef_* {
    # Sign-off extracts once with the nominal rules and scales every capacitance by 1.12 for the
    # maximum RC corner and by 0.88 for the minimum one, resistance staying nominal. The SPEF unit
    # carries the factor in the same way.
    set rc [string range $view 5 end]
    set scale [dict get {max 1.12 nom 1 min 0.88} $rc]
    read_db $final_db
    foreach lib $slow_libs { read_liberty $lib }
    if {$release13} {
      r13_cut_resistances
    }
    set_extraction_rules_file $rcx_rules
    extract_parasitics
    set spef $handoff_dir/${top}_$rc.spef
    write_spef $spef.next
    set stream [open $spef.next r]
    set text [read $stream]
    close $stream
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
      error "no *C_UNIT 1 PF line in the extracted SPEF"
    }
    if {[pad_nets_physical]} {
      lassign [bond_pad_spef $text] text changed
      if {$changed != [llength [pad_net_names]]} {
        error "$changed of [llength [pad_net_names]] pad nets rewritten"
      }
    }
    set stream [open $spef w]
    puts -nonewline $stream $text
    close $stream
    file delete $spef.next
  }

  sdc_* {
    set mode [string range $view 4 end]
    read_db $final_db
    foreach lib $slow_libs { read_liberty $lib }
    set ::clock_tree_built 1
    read_constraints sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $handoff_dir/${top}_$mode.sdc
    stamp_view $handoff_dir/${top}_$mode.sdc # {}
  }

  lib_* {
    # One corner a session: with several loaded, the fast model takes the slow clock-to-output.
    # The parasitics are the hand-off SPEF of the corner's RC, which make names.
    set corner [string range $view 4 end]
    set libs [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
    if {!$release13} {
      set libs [signoff_libs $libs]
    }
    define_corners $corner
    read_db $final_db
    foreach lib $libs { read_liberty $lib }
    # The board's driver stays out of the model, or its delay would be in every input arc.
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints sdc/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(ZSR_SPEF)
    write_timing_model -corner $corner -library_name ${top}_$corner $handoff_dir/${top}_$corner.lib
    stamp_view $handoff_dir/${top}_$corner.lib /* */
  }

  default {
    error "no hand-off view $view"
  }
}
