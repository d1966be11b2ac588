source flow/common/views.tcl
read_db $::env(FLOW_DIR)/grt.odb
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

# Signals stay on the global router's layers: TopMetal1 carries the grid
# and TopMetal2 is the chip's.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1]

# FILLERS
# Before routing, so that the router sees them: filler cells only, since
# decap cells here break Metal1 rules.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route {*}$route_args
set drc [drc_count $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/antennas_route.rpt]
puts "detailed route: $drc DRC violations, $antennas antenna violations"

# ANTENNA AND DRC ROUNDS
# Diodes need free sites: the fillers come out for the repair and go back
# before the router runs again.
set round 0
while {($drc > 0 || $antennas > 0) && $round < $::env(DRT_REPAIR_ROUNDS)} {
  incr round
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route {*}$route_args
  set drc [drc_count $reports/route_drc.rpt]
  set antennas [check_antennas -report_file $reports/antennas_route.rpt]
  puts "detailed route, round $round: $drc DRC violations, $antennas antenna violations"
}

set report [open $reports/route.rpt w]
puts $report "Detailed route: $drc DRC violations, $antennas antenna violations after $round repair rounds"
close $report

write_db $::env(FLOW_DIR)/route.odb
