source flow/common/views.tcl
source flow/route/extract.tcl
source flow/route/eco_nets.tcl
source flow/route/eco_route.tcl
read_db $::env(FLOW_DIR)/skew.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set reports $::env(FLOW_DIR)/reports

# SRAM OUTPUT LOADS ON THE ROUTED DATABASE
# A net that an SRAM output drives gets a buffer in front of the pin when its
# extracted capacitance at slow_1p08V_125C exceeds the pin's limit less the
# repair's capacitance margin; the buffer then drives the long wire.
#
# Why: repair_design leaves a net alone when a macro pin drives it. In run
# r14 two of HT1's read-data nets, from the pin to capture flops placed
# 220 um away, came to 66.7 and 66.4 fF with max RC, where the SRAM's
# Liberty allows 64 fF, and sign-off failed on them.
set limit [expr {$::env(MACRO_OUTPUT_CAP) * (1.0 - $::env(ECO_CAP_MARGIN) / 100.0) * 1e-12}]
set buffer $::env(LOADS_BUFFER)
set halo $::env(MACRO_HALO)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED PARASITICS
# The placement estimate first, so that the new nets get one; the extraction
# of the skew stage's database then covers every routed net.
remove_fillers
estimate_parasitics -placement
read_corner_spefs $::env(FLOW_DIR)/skew_after.spef
set scene [sta::find_scene slow]

# NETS OVER THE LIMIT
# Read out before any edit, since an edit invalidates the parasitics.
set over {}
set largest [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set largest [$inst getName] [list 0.0 none]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "loads: no timing pin for $pin_name"
    }
    set net [get_nets -of_objects $pin]
    set capacitance [$net capacitance $scene max]
    if {$capacitance > [lindex [dict get $largest [$inst getName]] 0]} {
      dict set largest [$inst getName] [list $capacitance [[$iterm getMTerm] getName]]
    }
    if {$capacitance > $limit} {
      lappend over [list $inst $iterm $pin_name $capacitance]
    }
  }
}

# BUFFERS
# Each just outside the macro's halo in front of its pin: SRAM pins lie on
# the edge that faces the logic.
set before [eco_cell_states]
set pins_before [eco_net_pins]
if {[llength $over] > 0} {
  global_route -start_incremental
}
set index 0
set lines {}
foreach entry $over {
  lassign $entry inst iterm pin_name capacitance
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    error "loads: $pin_name has no shape"
  }
  set box [$inst getBBox]
  set step [expr {round(($halo + 2.0) * $dbu)}]
  if {$py >= ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$py + $step}]
  } else {
    set y [expr {$py - $step}]
  }
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  incr index
  insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [sta::find_pin $pin_name]] -load_pins $loads \
    -location [list [expr {$px / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name macro_load_buf_$index -net_name macro_load_net_$index
  lappend lines [format "  %s: %.1f fF, %d loads on macro_load_buf_%d (%s)" \
    $pin_name [expr {$capacitance * 1e15}] [llength $loads] $index $buffer]
  puts [lindex $lines end]
}

# REROUTE
if {$index > 0} {
  detailed_placement
  check_placement -verbose
  set result [eco_reroute loads $before $pins_before]
} else {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  set result [dict create added 0 touched 0 nets 0 rerouted 0 drc 0 antennas 0 rounds 0 fallback 0]
}

# RESULT
# Written before the extraction, which drops the router's patches from the
# wires in memory.
write_db $::env(FLOW_DIR)/loads.odb
extract_routed $::env(FLOW_DIR)/loads_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_capacitance -violators

set report [open $reports/loads.rpt w]
puts $report [format "SRAM output loads on the routed database: nets over %.1f fF at slow_1p08V_125C (extracted, max RC)" \
  [expr {$limit * 1e15}]]
puts $report [join $lines \n]
puts $report "Largest SRAM output net of each macro before the stage (extracted, max RC, slow_1p08V_125C):"
dict for {name entry} $largest {
  puts $report [format "  %-28s %-12s %5.1f fF" $name [lindex $entry 1] [expr {[lindex $entry 0] * 1e15}]]
}
dict with result {
  puts $report "Reroute: $added cells added, $touched added, resized or moved, $rerouted wires removed;\
    $drc DRC violations, $antennas antenna violations after $rounds rounds"
}
set worst_cap 0.0
foreach entry $over {
  set net [get_nets -of_objects [sta::find_pin [lindex $entry 2]]]
  set worst_cap [expr {max($worst_cap, [$net capacitance $scene max])}]
}
puts $report [format "after the reroute: the worst of those pins drives %.1f fF" [expr {$worst_cap * 1e15}]]
puts $report [format "setup WNS %.3f ns at slow_1p08V_125C, hold WNS %.3f ns at fast_1p32V_m40C" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $report
