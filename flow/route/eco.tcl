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
# Extract, repair, route the changed nets again, mend antennas. A pass
# returns eco_reroute's counts with the worst slacks on the extraction of
# its input and its wall time; its setup margin is its own.
proc eco_pass {pass setup_margin} {
  set start [clock seconds]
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
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]

  # GLOBAL ROUTES
  # A buffer that the setup repair removes merges its two nets, and the
  # incremental global router then joins their global routes at the
  # buffer's pins. Where the pins lie in two gcells and the router holds no
  # route for one of the nets, it stops on GRT-0703. The database keeps
  # guides for every net, but a router on a database read from disk holds
  # no route, and after an earlier pass in this process only those of the
  # nets that the pass routed again: a trial on run r14's eco.odb stopped on
  # a removed buffer across two gcell columns in both states. The guides are
  # loaded before the first incremental route, and the router keeps them,
  # with every later change, for the passes after it (the same trial with a
  # detailed route and an antenna repair between two incremental routes).
  if {![grt::have_routes]} {
    error "eco pass $pass: the global router holds no routes from the database's guides\
      (a net of two or more pins without guides, an unplaced cell, or guides marked congested)"
  }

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
  set result [eco_reroute eco $before $pins_before]
  dict set result margin $setup_margin
  dict set result setup $setup
  dict set result hold $hold
  dict set result minutes [expr {([clock seconds] - $start) / 60.0}]
  return $result
}

# PASSES
# A full reroute moves slack by up to 1 ns either way, so a later pass with
# a wider setup margin repairs what the first reroute left.
set pass 0
set passes {}
foreach setup_margin $::env(ECO_SETUP_MARGIN) {
  lappend passes [eco_pass [incr pass] $setup_margin]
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
puts $report "Repair on extracted parasitics, reroute $::env(ECO_REROUTE), $pass passes.\
  Slacks on the extraction of each pass's input, setup at slow_1p08V_125C and hold at fast_1p32V_m40C;\
  cells added, cells added, resized or moved, wires removed and routed again, and the router's\
  DRC and antenna violations after its repair rounds."
puts $report [format "%-5s %9s %9s %9s %6s %8s %8s %5s %9s %7s %9s %8s" \
  pass "margin ns" "setup ns" "hold ns" added touched rerouted DRC antennas rounds "all nets" minutes]
set pass 0
foreach result $passes {
  dict with result {
    puts $report [format "%-5d %9.2f %9.3f %9.3f %6d %8d %8d %5d %9d %7d %9s %8.1f" \
      [incr pass] $margin $setup $hold $added $touched $rerouted $drc $antennas $rounds \
      [expr {$fallback ? "yes" : "no"}] $minutes]
  }
}
puts $report [format "Result: setup WNS %.3f ns at slow_1p08V_125C, hold WNS %.3f ns at fast_1p32V_m40C" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
