# One corner's views in a session of its own: with several corners loaded,
# the fast model would get the slow corner's clock-to-output.
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  error "views: corner '$corner' is neither slow nor fast"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
if {$corner eq "slow"} {
  set libs [list $::env(LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)]
} else {
  set libs [list $::env(LIB_FAST) {*}$::env(MACRO_LIBS_FAST)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb
read_sdc flow/final/views.sdc
read_spef $::env(FLOW_DIR)/final_$corner.spef

# LIBERTY
set name $::env(DESIGN)_[dict get $corner_names $corner]
write_timing_model -library_name $name $::env(FLOW_DIR)/views/$name.lib

# ABSTRACT
# Pins and obstructions, once, from the slow session.
if {$corner eq "slow"} {
  write_abstract_lef $::env(FLOW_DIR)/views/$::env(DESIGN).lef
}
