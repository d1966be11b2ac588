# Extraction as sign-off does it: the kit's RCX rules and the technology
# LEF's resistance of each cut. The slow corner reads the capacitance scaled
# up and the fast corner scaled down (max and min RC), as sign-off reads
# them: one SPEF a corner, differing only in its capacitance unit.
proc extract_routed {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(CUT_OHMS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $spef
  foreach {corner scale} $::env(RC_CORNER_SCALE) {
    set corner_spef [file rootname $spef]_$corner.spef
    set input [open $spef]
    set output [open $corner_spef w]
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if {$header} {
      error "extraction: no *C_UNIT 1 PF line in $spef"
    }
    read_spef -corner $corner $corner_spef
  }
}
