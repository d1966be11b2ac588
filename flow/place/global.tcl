source flow/common/views.tcl
source flow/common/padding.tcl
# The SRAM flops stand beside their pins, fixed (flow/place/sram_flops.py).
read_db $::env(FLOW_DIR)/place/0_sram_flops.odb
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# DENSITY
# A step above the uniform density, so that free sites stay spread through
# the whole core for the repairs and the later hold ECO.
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {min($uniform + $::env(PLACE_DENSITY_ADDON), 1.0)}]
puts [format "global placement: uniform density %.3f, target %.3f" $uniform $density]

# GLOBAL PLACEMENT
# Timing-driven: the placer weights the critical nets and keeps the sizing of
# its virtual repairs. On run r3's floorplan this took the worst slack after
# electrical repair from -5.27 ns to +0.13 ns, for 4 minutes of placement.
set options {}
if {$::env(GPL_TIMING)} {
  lappend options -timing_driven
}
global_placement -density $density {*}$options

# SRAM FLOPS FREED
# Fixed only while the placer spreads the logic around them: from here on
# legalisation and repair treat them as any other cell.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "global placement: $freed SRAM flops freed"

set report [open $::env(FLOW_DIR)/reports/density.rpt w]
puts $report [format "uniform standard-cell density   %.3f" $uniform]
puts $report [format "global placement target         %.3f" $density]
close $report

write_db $::env(FLOW_DIR)/place/1_global.odb
