source flow/measure/load.tcl
if {$corner ne "slow"} {
  error "transition: the count is for the slow corner"
}

# NETS OVER 0.6 AND 1.0 NS OF TRANSITION
# A net counts at the slowest transition on any of its pins.
set worst [dict create]
set pins 0
foreach net [get_nets *] {
  set slowest 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slowest} {
      set slowest $slew
    }
    incr pins
  }
  if {$slowest > 0.6} {
    dict set worst [get_full_name $net] $slowest
  }
}
if {!$pins} {
  error "transition: no pin has a transition"
}
set over_1 [dict filter $worst script {net slew} {expr {$slew > 1.0}}]
set report [open $reports/measure_${stage}_transition_slow.rpt w]
puts $report "Transition: $heading"
puts $report "Nets over 0.6 ns: [dict size $worst]"
puts $report "Nets over 1.0 ns: [dict size $over_1]"
foreach {net slew} [lrange [lsort -stride 2 -index 1 -real -decreasing $worst] 0 99] {
  puts $report [format "  %.3f ns  %s" $slew $net]
}
close $report
