source flow/measure/load.tcl
if {$corner ne "fast"} {
  error "hold: the histogram is for the fast corner"
}

# HOLD SLACK HISTOGRAM
# Each endpoint's worst hold slack with the SDC's 40 ps and with 60 ps of
# hold uncertainty, in 20 ps bins up to 200 ps.
set report [open $reports/measure_${stage}_hold_histogram_fast.rpt w]
puts $report "Hold slack histogram: $heading"
foreach uncertainty {0.040 0.060} {
  set_clock_uncertainty -hold $uncertainty [all_clocks]
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e6} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "hold: no endpoint has a hold check"
  }
  set negative 0
  set total 0.0
  set bins [lrepeat 11 0]
  foreach slack $slacks {
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
      continue
    }
    set bin [expr {min(int($slack / 0.020), 10)}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
  }
  puts $report ""
  puts $report [format "%.0f ps hold uncertainty: %d endpoints, %d negative, worst %.3f ns, total %.3f ns" \
    [expr {$uncertainty * 1000}] [llength $slacks] $negative [tcl::mathfunc::min {*}$slacks] $total]
  puts $report [format "  %-16s %8d" "below 0 ps" $negative]
  for {set i 0} {$i < 10} {incr i} {
    puts $report [format "  %-16s %8d" "[expr {$i * 20}] to [expr {($i + 1) * 20}] ps" [lindex $bins $i]]
  }
  puts $report [format "  %-16s %8d" "200 ps and over" [lindex $bins 10]]
}
close $report
