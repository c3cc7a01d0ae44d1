# The layout's own extraction of a database, with the cut resistances of the technology LEF in place
# of those that the placement stage's RC settings leave in the database
source flow/settings.tcl
set_thread_count $backend_threads

# cut layers of the technology LEF and their resistance per cut
set stream [open $tech_lef r]
set layer ""
set cuts {}
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set layer $name
    set kind ""
  } elseif {[regexp {^\s+TYPE\s+(\S+)\s*;} $line -> kind]} {
  } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $stream

read_db $::env(CUTS_DB)
dict for {layer ohms} $cuts {
  puts "$layer: [[[ord::get_db_tech] findLayer $layer] getResistance] ohm in the database, $ohms in the LEF"
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $::env(CUTS_SPEF)
