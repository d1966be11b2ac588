source flow/common/views.tcl
source flow/route/extract.tcl
source flow/route/eco_nets.tcl
source flow/route/eco_route.tcl
read_db $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports

# ONE PASS
# Extract, repair, route every signal net again, mend antennas. A pass
# leaves its counts in globals for the report; its setup margin is its own.
proc eco_pass {pass setup_margin} {
  # FILLERS
  # Out first, so that new and larger cells find sites: taken out after the
  # estimate below, their removal left the estimator inconsistent (EST-0104).
  remove_fillers

  # EXTRACTED PARASITICS
  # The resizer estimates each net that it adds or changes by the source of
  # the last estimate_parasitics. With only a SPEF read it gave them none:
  # in a trial on run r7's routed database it drove 0.21 pF from a new
  # sg13g2_buf_1 (1.3 ns) and read +0.11 ns where the extraction after the
  # reroute read -0.44 ns. The placement estimate (flow/common/rc.tcl) comes
  # first, so that new nets get the fitted Steiner estimate; the routed wires
  # as sign-off extracts them then replace it on every routed net. The
  # extraction runs in a process of its own, so that the wires here keep the
  # router's patches.
  estimate_parasitics -placement
  extract_apart $::env(FLOW_DIR)/eco_pass${pass}.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # REPAIRS ON THE ROUTED DATABASE
  # Transition and capacitance with margins, then setup and hold.
  set before [eco_cell_states]
  set pins_before [eco_net_pins]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose

  # REROUTE
  set ::eco_result [eco_reroute eco $before $pins_before]
  if {[dict get $::eco_result fallback]} {
    set ::eco_fallback 1
  }
}

# PASSES
# A full reroute moves slack by up to 1 ns either way, so a later pass with
# a wider setup margin repairs what the first reroute left.
set pass 0
set eco_fallback 0
foreach setup_margin $::env(ECO_SETUP_MARGIN) {
  incr pass
  eco_pass $pass $setup_margin
}

# RESULT
# The database is written before the last extraction, which drops the
# router's patches (minimum-area fixes) from the wires in memory.
write_db $::env(FLOW_DIR)/eco.odb
extract_routed $::env(FLOW_DIR)/eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns
set report [open $reports/eco.rpt w]
dict with eco_result {
  puts $report "Repair on extracted parasitics, $pass passes, setup margins $::env(ECO_SETUP_MARGIN) ns, reroute $::env(ECO_REROUTE): the last added $added cells, added, resized or moved $touched and removed $rerouted wires[expr {$eco_fallback ? "; the router stopped on kept wires at least once and routed every signal net again" : ""}]"
  puts $report "Detailed route: $drc DRC violations, $antennas antenna violations after $rounds repair rounds"
}
puts $report [format "setup WNS %.3f ns at slow_1p08V_125C, hold WNS %.3f ns at fast_1p32V_m40C" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
