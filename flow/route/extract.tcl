# Extraction as sign-off does it: the kit's RCX rules, and the technology
# LEF's resistance of each cut, written to SPEF and read back for both
# corners.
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
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
