# Extraction as sign-off does it: the kit's RCX rules and the technology
# LEF's resistance of each cut. The slow corner reads the capacitance scaled
# up and the fast corner scaled down (max and min RC), as sign-off reads
# them: one SPEF a corner, differing only in its capacitance unit.

# Extracts the routed database in memory into SPEF and writes one copy a
# corner. Extraction drops the router's patches (minimum-area fixes) from
# the wires in memory: a session that routes again afterwards extracts in a
# process of its own (extract_apart).
proc extract_spef {spef} {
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
  }
}

# Reads each corner's copy of an extraction.
proc read_corner_spefs {spef} {
  foreach {corner scale} $::env(RC_CORNER_SCALE) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

# Extracts the database in memory and reads the result.
proc extract_routed {spef} {
  extract_spef $spef
  read_corner_spefs $spef
}

# Extracts the database in memory in a process of its own, through a copy
# written beside the SPEF, so that the wires here keep their patches; then
# reads the result.
proc extract_apart {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  set log [file rootname $spef].log
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit -log $log flow/route/extract_db.tcl >@ stdout 2>@ stderr
  file delete $copy
  read_corner_spefs $spef
}
