# Worst setup slack of each register group (a register's name without its bit
# index) at slow_1p08V_125C, for the database in MEASURE_DB, with the flow's
# constraints and placement parasitics.
source flow/common/views.tcl
read_db $::env(MEASURE_DB)
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
estimate_parasitics -placement

# GROUPS
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\[[0-9]+\].*$} $pin {} group
  regsub {\$_DFF.*$} $group {} group
  set slack [get_property $path slack]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}

# REPORT
set rows {}
dict for {group slack} $worst {
  lappend rows [list $group $slack]
}
set report [open $::env(MEASURE_REPORT) w]
puts $report "Worst setup slack per register group, slow_1p08V_125C, flow SDC, placement parasitics"
puts $report "[llength $rows] groups with negative slack"
foreach row [lsort -real -index 1 $rows] {
  puts $report [format "%8.2f  %s" [lindex $row 1] [lindex $row 0]]
}
close $report
