source flow/common/views.tcl
source flow/route/extract.tcl
source flow/route/eco_nets.tcl
source flow/route/eco_route.tcl
read_db $::env(FLOW_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports

# USEFUL SKEW ON THE ROUTED DATABASE
# A register whose input path still misses the setup target after the
# repair, and whose own fan-out and input hold have slack, is clocked later:
# its clock pin moves from the tree's leaf net to a buffer beside it.
#
# Why: in run r8 the refill's round-robin choice into start_tag missed by
# 0.022 ns with the repair out of moves, while start_tag's fan-out had 4.6 ns
# and its hold 0.32 ns to spare. The decision is taken on the extraction of
# the routed database, so that it sees the slack that sign-off sees. Hold
# keeps SKEW_HOLD_RESERVE at the fast corner, which covers the flight
# revision's higher hold uncertainty.
set target $::env(SKEW_SETUP_TARGET)
set reserve $::env(SKEW_HOLD_RESERVE)
set buffer $::env(SKEW_BUFFER)
set max_depth $::env(SKEW_MAX_DEPTH)

# EXTRACTED PARASITICS
# The placement estimate first, so that the new clock nets get one; the
# extraction of the repair's database then covers every routed net.
remove_fillers
estimate_parasitics -placement
read_corner_spefs $::env(FLOW_DIR)/eco_after.spef
report_worst_slack -max
report_worst_slack -min

# Worst setup slack through any output pin of a cell, at the slow corner.
proc output_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack at any input pin of a cell but its clock.
proc input_setup_slack {inst_name clock_pin} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_full_name $pin] eq $clock_pin} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst hold slack at any input pin of a cell but its clock.
proc input_hold_slack {inst_name clock_pin} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
    if {[get_full_name $pin] eq $clock_pin} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
# Register endpoints under the target, grouped by the clock net that feeds
# them. An endpoint on an SRAM or a port is listed and left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
set lines {}
set left 0
# The paths' endpoints and slacks are read out first: a later slack query
# invalidates the path objects.
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $target] {
  lappend ends [get_property $path endpoint] [get_property $path slack]
}
foreach {endpoint slack} $ends {
  # Names as the timer prints them; the database escapes their brackets.
  set cell [get_cells -quiet -of_objects $endpoint]
  set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
  set clock_iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
  if {$clock_iterm eq "NULL" || [[$inst getMaster] isBlock]} {
    lappend lines [format "%-48s %7.3f  left: not a register" [get_full_name $endpoint] $slack]
    incr left
    continue
  }
  set inst_name [get_full_name $cell]
  set clock_pin "$inst_name/CLK"
  set fanout_slack [output_slack $inst_name]
  set hold_slack [input_hold_slack $inst_name $clock_pin]
  set need [expr {$target - $slack}]
  set room [expr {min($fanout_slack - $target, $hold_slack - $reserve)}]
  if {$room < $need} {
    lappend lines [format "%-48s %7.3f  left: needs %.3f ns, fan-out %.3f, hold %.3f" \
      [get_full_name $endpoint] $slack $need $fanout_slack $hold_slack]
    incr left
    continue
  }
  set net_name [[$clock_iterm getNet] getName]
  if {[dict exists $groups $net_name] && $clock_pin in [dict get $groups $net_name]} {
    continue
  }
  dict lappend groups $net_name $clock_pin
  lappend lines [format "%-48s %7.3f  on %s: needs %.3f ns, fan-out %.3f, hold %.3f" \
    [get_full_name $endpoint] $slack $net_name $need $fanout_slack $hold_slack]
}
puts "skew: [dict size $groups] clock nets to split, $left endpoints under $target ns left"

# BUFFERS
# One buffer a group beside its registers, then more in series while the
# group's worst endpoint stays under the target and its room allows the
# delay that the last buffer gave.
set before [eco_cell_states]
set pins_before [eco_net_pins]
if {[dict size $groups] > 0} {
  global_route -start_incremental
}
set index 0
set added_buffers 0
dict for {net_name clock_pins} $groups {
  set xs {}
  set ys {}
  set sinks {}
  set registers {}
  foreach clock_pin $clock_pins {
    set inst_name [file dirname $clock_pin]
    lassign [[sta::sta_to_db_inst [get_cells $inst_name]] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend sinks [get_pins $clock_pin]
    lappend registers $inst_name
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  incr index
  set feed $net_name
  set depth 0
  set last_worst 1e9
  foreach inst_name $registers {
    set last_worst [expr {min($last_worst, [input_setup_slack $inst_name $inst_name/CLK])}]
  }
  while {$depth < $max_depth} {
    incr depth
    set name skew_buf_${index}_$depth
    insert_buffer -buffer_cell $buffer -net $feed -load_pins $sinks \
      -location [list $x $y] -buffer_name $name -net_name skew_net_${index}_$depth
    set feed [[[sta::sta_to_db_inst [get_cells [lindex $registers 0]]] findITerm CLK] getNet]
    $feed setSigType CLOCK
    set feed [$feed getName]
    incr added_buffers

    # The group's worst setup slack at the inputs and its limits now.
    set worst 1e9
    set room 1e9
    foreach inst_name $registers {
      set worst [expr {min($worst, [input_setup_slack $inst_name $inst_name/CLK])}]
      set room [expr {min($room, [output_slack $inst_name] - $target, \
        [input_hold_slack $inst_name $inst_name/CLK] - $reserve)}]
    }
    puts [format "skew: %s, %d registers, depth %d: worst input slack %.3f ns, room %.3f ns" \
      $net_name [llength $registers] $depth $worst $room]
    if {$room < 0} {
      error "skew: $net_name at depth $depth leaves the registers [expr {-$room}] ns past their room"
    }
    set gain [expr {$worst - $last_worst}]
    set last_worst $worst
    if {$worst >= $target || $gain <= 0 || $room < $gain} {
      break
    }
  }
  lappend lines [format "  %s: %d buffers (%s) for %s; worst input slack %.3f ns, room %.3f ns (estimate)" \
    $net_name $depth $buffer [join $registers " "] $worst $room]
}

# REROUTE
# Only when a buffer went in: the router then connects the split clock nets
# and what else eco_reroute names.
if {$added_buffers > 0} {
  detailed_placement
  check_placement -verbose
  set result [eco_reroute skew $before $pins_before]
} else {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  set result [dict create added 0 touched 0 nets 0 rerouted 0 drc 0 antennas 0 rounds 0 fallback 0]
}

# RESULT
# Written before the extraction, which drops the router's patches from the
# wires in memory.
write_db $::env(FLOW_DIR)/skew.odb
extract_routed $::env(FLOW_DIR)/skew_after.spef
report_worst_slack -max
report_worst_slack -min
report_tns

set report [open $reports/skew.rpt w]
puts $report "Useful skew on the routed database: endpoints under $target ns at slow_1p08V_125C (extracted),\
  hold reserve $reserve ns at fast_1p32V_m40C, up to $max_depth $buffer in series"
puts $report [join $lines \n]
dict with result {
  puts $report "Reroute: $added cells added, $touched added, resized or moved, $rerouted wires removed;\
    $drc DRC violations, $antennas antenna violations after $rounds rounds[expr {$fallback ? ", every signal net routed again" : ""}]"
}
foreach clock_pins [dict values $groups] {
  foreach clock_pin $clock_pins {
    set inst_name [file dirname $clock_pin]
    puts $report [format "  after extraction: %-40s input %.3f ns, fan-out %.3f ns, hold %.3f ns" $inst_name \
      [input_setup_slack $inst_name $clock_pin] [output_slack $inst_name] \
      [input_hold_slack $inst_name $clock_pin]]
  }
}
puts $report [format "setup WNS %.3f ns at slow_1p08V_125C, hold WNS %.3f ns at fast_1p32V_m40C" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
