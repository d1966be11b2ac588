source flow/common/views.tcl
source flow/common/padding.tcl
source flow/route/sram_antennas.tcl
read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports

# SRAM ANTENNA CELLS
sram_antennas $::env(ANTENNA_CELL) $::env(MACRO_HALO)
detailed_placement
check_placement -verbose
global_connect

# ROUTING LAYERS
# Signals and clocks on Metal2 to Metal5; TopMetal1 carries the grid and
# TopMetal2 stays free for the chip. Metal2 and Metal3 reduced most, which
# keeps detailed routing short at this size.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Allowed to end congested, so that the report shows where; the overflow
# check below stops the stage.
tee -variable route [list global_route -congestion_report_file $reports/congestion_grt.rpt \
  -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -allow_congestion -verbose]
set overflow ""
foreach line [split $route "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "global route: no overflow total in the router's report"
}
set report [open $reports/overflow_grt.rpt w]
puts $report "Global route overflow: $overflow (adjustments $::env(GRT_ADJUSTMENTS))"
foreach line [split $route "\n"] {
  if {[regexp {^(Layer|Metal|TopMetal|Total|-{10})} $line] || [regexp {GRT-(0018|0096)} $line]} {
    puts $report $line
  }
}
close $report
if {$overflow > 0} {
  write_db $::env(FLOW_DIR)/grt_congested.odb
  error "global route: overflow $overflow; see $reports/congestion_grt.rpt"
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Transition and capacitance with margins: extraction gave long nets a
# quarter more capacitance than this estimate, and 17 nets over the 1.0 ns
# limit here became 186 once extracted. The resizer routes its own changes;
# the nets that legalisation then moves are routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_grt_repair.rpt

# ANTENNAS
# After timing repair, so that its new nets are judged too.
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/antennas_grt.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# SUPPLIES
global_connect

write_db $::env(FLOW_DIR)/grt.odb
