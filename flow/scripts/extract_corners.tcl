# extraction as sign-off reads it
# Sign-off extracts with the kit's via resistances and scales capacitance by
# 1.12 at the slow corner and 0.88 at the fast one (max and min RC). The
# flow's own extraction used neither, and its setup figure led sign-off's
# by 0.7 ns in run 16 (-0.527 against -1.233 ns), mostly on long nets with
# slow slews. Each corner gets its own copy of the SPEF with the scaled
# capacitance unit.
proc extract_corners { stem } {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $stem.spef
  set file [open $stem.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $text
    if { [regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled] != 1 } {
      utl::error FLW 963 "$stem.spef has no capacitance unit of 1 PF to scale"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc read_corners { stem } {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
