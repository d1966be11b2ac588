# Routing again after edits on the routed database. The edits come between
# remove_fillers, global_route -start_incremental and a call of eco_reroute,
# which takes the cell states and net pins from before them
# (flow/route/eco_nets.tcl).

# Violations that the router's DRC report lists.
proc drc_count {file} {
  set count 0
  set data [open $file]
  while {[gets $data line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $data
  return $count
}

# Reroutes what the edits spoiled, puts the fillers back and mends DRC and
# antennas. Returns a dict: added, touched (cells added, resized or moved),
# nets, rerouted (wires removed), drc, antennas, rounds, fallback.
proc eco_reroute {label before pins_before} {
  set reports $::env(FLOW_DIR)/reports

  # REROUTE
  # ECO_REROUTE = changed: only the nets of added, resized or moved cells and
  # the nets whose pins changed lose their wires. ECO_REROUTE = all: every
  # signal net is routed again.
  set after [eco_cell_states]
  set changed_cells [eco_changed_cells $before $after]
  set result [dict create added [expr {[dict size $after] - [dict size $before]}] \
    touched [llength $changed_cells] fallback 0]
  if {$::env(ECO_REROUTE) eq "changed"} {
    set nets [eco_changed_nets $pins_before [eco_net_pins] $changed_cells]
    dict set result nets [llength $nets]
    dict set result rerouted [eco_destroy_wires $nets]
  } elseif {$::env(ECO_REROUTE) eq "all"} {
    dict set result nets all
    dict set result rerouted [eco_destroy_all_wires]
  } else {
    error "$label: ECO_REROUTE is '$::env(ECO_REROUTE)', neither changed nor all"
  }
  puts "$label: [dict get $result added] cells added, [dict get $result touched] cells added, resized or moved;\
    [dict get $result nets] nets to route, [dict get $result rerouted] wires removed"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # DETAILED ROUTE
  # The router refuses a database with a wire that it cannot read back
  # (DRT-1010) before it changes anything; every signal net is then routed
  # again, and the report says so.
  set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
  set drc_report $reports/${label}_drc.rpt
  set antenna_report $reports/antennas_${label}.rpt
  set route_args [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
  if {[catch {detailed_route {*}$route_args} message]} {
    if {$::env(ECO_REROUTE) ne "changed"} {
      error $message
    }
    set rerouted [eco_destroy_all_wires]
    puts "$label: the router stopped on the kept wires ($message); every signal net ($rerouted wires) routed again"
    dict set result fallback 1
    dict set result rerouted $rerouted
    detailed_route {*}$route_args
  }
  set drc [drc_count $drc_report]
  set antennas [check_antennas -report_file $antenna_report]
  puts "$label route: $drc DRC violations, $antennas antenna violations"

  # ANTENNA AND DRC ROUNDS
  set round 0
  while {($drc > 0 || $antennas > 0) && $round < $::env(DRT_REPAIR_ROUNDS)} {
    incr round
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
    set drc [drc_count $drc_report]
    set antennas [check_antennas -report_file $antenna_report]
    puts "$label route, round $round: $drc DRC violations, $antennas antenna violations"
  }
  dict set result drc $drc
  dict set result antennas $antennas
  dict set result rounds $round
  return $result
}
