# One corner's Liberty timing model in a session of its own (views_corner.tcl
# says why), from views.sdc: the functional clocks and case analysis, and
# no driving cell, which write_timing_model would count into every arc.
source flow/final/views_corner.tcl
read_sdc flow/final/views.sdc

# LIBERTY
set name $::env(DESIGN)_$view_corner_name
write_timing_model -library_name $name $::env(FLOW_DIR)/views/$name.lib

# ABSTRACT
# Pins and obstructions, once, from the slow session.
if {$view_corner eq "slow"} {
  write_abstract_lef $::env(FLOW_DIR)/views/$::env(DESIGN).lef
}
