# Sign-off times the standard cells with the flow platform's copy of their Liberty, the revision
# before the kit's, which gives each input pin one capacitance where the kit's gives a range. The
# hand-off views are timed with that copy, so that integration sees the signed-off timing.
proc signoff_libs {libs} {
  lmap lib $libs {
    expr {[string match *sg13g2_stdcell_* [file tail $lib]] ? "$::platform/lib/[file tail $lib]" : $lib}
  }
}
