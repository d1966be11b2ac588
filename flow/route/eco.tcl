source flow/common/views.tcl
source flow/route/extract.tcl
read_db $::env(FLOW_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports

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

# Each cell's master and place, to find what the repairs changed.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# ONE PASS
# Extract, repair, route every signal net again, mend antennas. A pass
# leaves its counts in globals for the report; its setup margin is its own.
proc eco_pass {pass setup_margin} {
  global before after touched drc antennas round reports
  # EXTRACTED PARASITICS
  # The routed wires as sign-off extracts them. The platform's estimates take
  # 2 ohm a via cut where the technology LEF has 20, and long routes through
  # many cuts came out up to 1.8 ns slower than the global route predicted.
  extract_routed $::env(FLOW_DIR)/eco_pass${pass}.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # REPAIRS ON THE ROUTED DATABASE
  # Transition and capacitance with margins, then setup and hold. The fillers
  # come out so that new and larger cells find sites.
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose

  # REROUTE
  # Every signal net is routed again on the global route's guides: routed
  # incrementally, the router stopped on diagonal segments that the repairs
  # left on nets beside the changed cells.
  set after [cell_states]
  set block [ord::get_db_block]
  set touched 0
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      incr touched
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco pass $pass: [expr {[dict size $after] - [dict size $before]}] cells added, $touched cells added, resized or moved"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
  set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1]
  detailed_route {*}$route_args
  set drc [drc_count $reports/eco_drc.rpt]
  set antennas [check_antennas -report_file $reports/antennas_eco.rpt]
  puts "eco pass $pass route: $drc DRC violations, $antennas antenna violations"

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
    set drc [drc_count $reports/eco_drc.rpt]
    set antennas [check_antennas -report_file $reports/antennas_eco.rpt]
    puts "eco pass $pass route, round $round: $drc DRC violations, $antennas antenna violations"
  }
}

# PASSES
# A full reroute moves slack by up to 1 ns either way, so a later pass with
# a wider setup margin repairs what the first reroute left.
set pass 0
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
puts $report "Repair on extracted parasitics, $pass passes, setup margins $::env(ECO_SETUP_MARGIN) ns: the last added [expr {[dict size $after] - [dict size $before]}] cells and added, resized or moved $touched; every signal net routed again"
puts $report "Detailed route: $drc DRC violations, $antennas antenna violations after $round repair rounds"
puts $report [format "setup WNS %.3f ns at slow_1p08V_125C, hold WNS %.3f ns at fast_1p32V_m40C" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
