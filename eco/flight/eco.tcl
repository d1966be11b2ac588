source flow/common/views.tcl
source flow/route/extract.tcl
source flow/route/eco_nets.tcl
source flow/route/eco_route.tcl
package require json
set base $::env(FLIGHT_BASE)
set pass $::env(FLIGHT_PASS)
read_db $::env(FLIGHT_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# FLIGHT ECO ON THE ROUTED BASE DATABASE
# Hold at 60 ps of uncertainty and core nets at 0.6 ns of transition, by
# resizing and added buffers only. Outline, pins, macros and the clock tree
# stay as the base has them; no cell of the base moves more than 20 um, and
# setup stays non-negative at the slow corner. A pass starts from the base's
# final database (FLIGHT_FROM) or from the pass before it, with that
# database's extraction; each pass's transition margin is its own.

# BASE PLACES
# Every move is bounded from where the cell stood in the base.
if {$::env(FLIGHT_FROM) eq "$base/final"} {
  set base_states [eco_cell_states]
} else {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base/final.odb
  set base_states [dict create]
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    dict set base_states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $base_db
}

# EXTRACTED PARASITICS
# The starting database's extraction at each corner. The placement
# estimate comes first, so that nets the repair adds or changes get the
# fitted estimate (flow/common/rc.tcl).
remove_fillers
estimate_parasitics -placement
read_corner_spefs $::env(FLIGHT_FROM).spef

# A file's text.
proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Nets whose slowest pin exceeds a transition, at the slow corner.
proc slow_nets {limit} {
  set nets {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
set left_over [slow_nets 0.6]
set start_slow [llength $left_over]
puts [format "flight pass $pass: start setup %.3f ns, hold %.3f ns, %d nets over 0.6 ns" $start_setup $start_hold $start_slow]

# REPAIRS
# Transition first, since a sharper edge also moves hold; then setup, since
# the transition repair's buffer chains slow the paths that they sit on; then
# hold, which stops short of setup violations by itself. Setup is repaired
# by sizing and buffering alone, so that no cell of the base goes.
set before [eco_cell_states]
set pins_before [eco_net_pins]
global_route -start_incremental

# NETS THAT A PASS LEFT
# A net still over 0.6 ns on the extraction after a pass has a routed wire
# longer than its estimate, so the repair, which estimates every net that it
# touches, reads it as mended (8 such nets after the first pass in run r10).
# From the second pass on, a buffer beside the driver takes all its loads.
set forced 0
if {$pass > 1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $left_over {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    incr forced
    insert_buffer -buffer_cell $::env(FLIGHT_FORCE_BUFFER) -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name flight${pass}_buf_$forced -net_name flight${pass}_net_$forced
  }
  puts "flight pass $pass: $forced nets left over 0.6 ns get a buffer beside their driver"
}
repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin $::env(FLIGHT_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(FLIGHT_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN) -verbose

# PLACEMENT
# Cells are legalised in groups, the rest locked each time. The resized
# cells of the base first, within FLIGHT_MAX_MOVE (x and y) of where they
# stood in the base, so that they get the free sites beside them. Where the
# rows are too full for that (DPL-0036; 97% of the area below the
# next-pointer store is cells in run r8's database), the unchanged cells of
# the base but the clock tree's make room, each within FLIGHT_MAX_MOVE as
# well. The cells that the ECO added, in this pass or an earlier one, go
# last, wherever the rows have room: no limit binds them.
proc legalise {movable max_move} {
  set block [ord::get_db_block]
  set waiting [dict create]
  if {$max_move ne ""} {
    # A bounded cell starts again from its place in the base, so that no
    # move adds to one from a failed attempt. One that an earlier pass moved
    # and this one has not resized stays where it is.
    foreach name [dict keys $movable] {
      lassign [dict get $::base_states $name] master x y orient
      set inst [$block findInst $name]
      if {[lrange [dict get $::before $name] 1 3] ne [list $x $y $orient]
          && ![dict exists $::resized_cells $name]} {
        dict unset movable $name
        continue
      }
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    # The added cells wait outside the core meanwhile: locked where they
    # stand, they would hold sites that the resized cells need.
    foreach inst [$block getInsts] {
      if {![dict exists $::base_states [$inst getName]]} {
        dict set waiting [$inst getName] [$inst getLocation]
        $inst setLocation 0 0
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set args [list -report_file_name $::reports/flight_legalise.rpt]
  if {$max_move ne ""} {
    lappend args -max_displacement $max_move
  }
  file delete $::reports/flight_legalise.rpt
  set failed [catch {detailed_placement {*}$args} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name location} $waiting {
    [$block findInst $name] setLocation {*}$location
  }
  if {$failed} {
    puts "flight: legalisation failed ($message)"
  }
  return [expr {!$failed}]
}

set added_cells [dict create]
set resized_cells [dict create]
set unchanged_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $base_states $name]} {
    dict set added_cells $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized_cells $name 1
  } else {
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      dict set unchanged_cells $name 1
    }
  }
}

# RESIZES UNDONE
# Where a cell still finds no site within reach, each resized cell within
# FLIGHT_UNDO_RADIUS um of it (twice that in the second round, and so on)
# takes back the master it had at the start of the pass and keeps it; the
# transition repair then buffers its net instead, and the added buffers go
# wherever there is room. Each round can move the failure elsewhere in the
# full rows, so this repeats up to FLIGHT_UNDO_ROUNDS times.
proc undo_resizes {resized_name radius} {
  upvar $resized_name resized
  set failures [json::json2dict [read_file $::reports/flight_legalise.rpt]]
  set points {}
  foreach violation [dict get $failures DPL category Placement_failures violations] {
    set corners [dict get [lindex [dict get $violation shape] 0] points]
    lappend points [expr {([dict get [lindex $corners 0] x] + [dict get [lindex $corners 1] x]) / 2.0}] \
      [expr {([dict get [lindex $corners 0] y] + [dict get [lindex $corners 1] y]) / 2.0}]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set undone {}
  foreach name [dict keys $resized] {
    set master [lindex [dict get $::before $name] 0]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach {px py} $points {
      if {hypot($x / double($dbu) - $px, $y / double($dbu) - $py) <= $radius} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
        dict unset resized $name
        lappend undone $name
        break
      }
    }
  }
  return $undone
}

set legalised "resized cells alone"
set undone {}
set round 0
if {![legalise $resized_cells $::env(FLIGHT_MAX_MOVE)]} {
  set legalised "resized cells with unchanged cells making room"
  while {![legalise [dict merge $resized_cells $unchanged_cells] $::env(FLIGHT_MAX_MOVE)]} {
    incr round
    if {$round > $::env(FLIGHT_UNDO_ROUNDS)} {
      error "flight: cells found no legal sites within $::env(FLIGHT_MAX_MOVE) um (x y) after [incr round -1] rounds of undone resizes"
    }
    set undone_now [undo_resizes resized_cells [expr {$round * $::env(FLIGHT_UNDO_RADIUS)}]]
    if {![llength $undone_now]} {
      error "flight: cells found no legal sites within $::env(FLIGHT_MAX_MOVE) um (x y), and no resized cell stands near them"
    }
    puts "flight: round $round, [llength $undone_now] resizes undone: $undone_now"
    lappend undone {*}$undone_now
    foreach name $undone_now {
      dict set unchanged_cells $name 1
    }
    repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin $::env(FLIGHT_CAP_MARGIN) -verbose
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $base_states $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set resized_cells $name 1
        dict unset unchanged_cells $name
      }
    }
  }
  if {$round > 0} {
    append legalised ", [llength $undone] resizes undone in $round rounds"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $base_states [$inst getName]]} {
    dict set added_cells [$inst getName] 1
  }
}
if {![legalise $added_cells ""]} {
  error "flight: the added cells found no legal sites"
}
append legalised ", then added cells"
check_placement -verbose

# REROUTE
set result [eco_reroute flight_$pass $before $pins_before]

# RESULT
# Written before the extraction, which drops the router's patches from the
# wires in memory.
write_db $::env(FLIGHT_TO).odb
extract_routed $::env(FLIGHT_TO).spef
set end_setup [sta::worst_slack -max]
set end_hold [sta::worst_slack -min]
set end_slow [llength [slow_nets 0.6]]

set report [open $reports/flight_pass$pass.rpt w]
puts $report "Flight ECO pass $pass on $::env(FLIGHT_FROM).odb: transition margin\
  $::env(FLIGHT_SLEW_MARGIN)%, hold margin $::env(FLIGHT_HOLD_MARGIN) ns, moves within [join $::env(FLIGHT_MAX_MOVE) " um x, "] um y"
puts $report "Nets left over 0.6 ns by the pass before, buffered beside their driver: $forced"
puts $report "Legalisation: $legalised"
dict with result {
  puts $report "Reroute: $added cells added, $touched added, resized or moved; $rerouted wires removed;\
    $drc DRC violations, $antennas antenna violations after $rounds rounds[expr {$fallback ? ", every signal net routed again" : ""}]"
}
puts $report [format "%-28s %10s %10s" "" "start" "end"]
puts $report [format "%-28s %10.3f %10.3f" "setup WNS, slow (ns)" $start_setup $end_setup]
puts $report [format "%-28s %10.3f %10.3f" "hold WNS, fast, 60 ps (ns)" $start_hold $end_hold]
puts $report [format "%-28s %10d %10d" "nets over 0.6 ns, slow" $start_slow $end_slow]
close $report
