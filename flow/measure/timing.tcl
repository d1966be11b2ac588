source flow/measure/load.tcl

# WORST AND TOTAL NEGATIVE SLACK
# Setup at the slow corner, hold at the fast one, per clock.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
set report [open $reports/measure_${stage}_${kind}_$corner.rpt w]
puts $report "Worst and total negative $kind slack: $heading"
set worst [sta::worst_slack_cmd $check]
if {abs($worst) > 1e6} {
  error "timing: no $kind check at $corner_name"
}
puts $report [format "WNS %.3f ns, TNS %.3f ns, %d violating endpoints" \
  [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
  [sta::endpoint_violation_count $check]]
close $report
report_checks -path_delay $check -group_path_count 5 -format end >> $reports/measure_${stage}_${kind}_$corner.rpt
report_checks -path_delay $check -fields {slew cap fanout} -digits 3 >> $reports/measure_${stage}_${kind}_$corner.rpt
