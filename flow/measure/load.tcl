# One stage's database at one corner. Each measurement session loads a
# single corner: with several, clock latencies mix them.
set_thread_count $::env(THREADS)
set stage $::env(MEASURE_STAGE)
set corner $::env(MEASURE_CORNER)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  error "measure: corner '$corner' is neither slow nor fast"
}
set corner_name [dict get $corner_names $corner]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$corner eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $lib
  }
} else {
  read_liberty $::env(LIB_FAST)
  foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty $lib
  }
}

set database $::env(FLOW_DIR)/$stage.odb
if {![file exists $database]} {
  error "measure: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)

# PARASITICS
# The tree from placement estimates, global route from its routes, the
# final database from its extracted SPEF of this corner (max RC at slow, min
# RC at fast).
switch $stage {
  cts {
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  grt {
    set parasitics "global-route estimate"
    estimate_parasitics -global_routing
  }
  final {
    set spef $::env(FLOW_DIR)/final_$corner.spef
    if {![file exists $spef]} {
      error "measure: no $spef; the final stage extracts it"
    }
    set parasitics "extracted, [file tail $spef]"
    read_spef $spef
  }
  default {
    error "measure: stage '$stage' is none of cts, grt, final"
  }
}
set reports $::env(FLOW_DIR)/reports
set heading "$stage database, $corner_name, $parasitics"
