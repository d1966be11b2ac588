source flow/measure/load.tcl

# Arrival of a clock's rising edge at a pin, midway between the early and the
# late path, so that the 5 % derates cancel.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# SRAM CLOCK PINS
# Every SRAM pin that a clock reaches.
set block [ord::get_db_block]
set sram_pins [dict create]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sram_pins [get_name $clock] $pin
    }
  }
}
if {$srams && ![dict size $sram_pins]} {
  error "clocks: $srams SRAMs and no clock reaches any of their pins"
}

set report [open $reports/measure_${stage}_clocks_$corner.rpt w]
puts $report "Clock insertion delay and skew: $heading"
puts $report "Arrival of the rising edge, midway between early and late paths, in ns."
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    error "clocks: $name is not propagated"
  }

  # REGISTERS
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [arrival $pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    error "clocks: no register clock pin of $name has an arrival"
  }
  lassign [stats $arrivals] low mean high
  puts $report ""
  puts $report "$name, period [get_property $clock period] ns"
  puts $report [format "  registers   %6d pins   insertion min %.3f  mean %.3f  max %.3f   skew %.3f" \
    [llength $arrivals] $low $mean $high [expr {$high - $low}]]

  # SRAMS
  # Each SRAM clock pin against the registers' mean.
  if {[dict exists $sram_pins $name]} {
    set offsets {}
    set sram_arrivals {}
    foreach pin [dict get $sram_pins $name] {
      set time [arrival $pin]
      if {$time eq ""} {
        error "clocks: SRAM pin [get_full_name $pin] of $name has no arrival"
      }
      lappend sram_arrivals $time
      lappend offsets [expr {$time - $mean}]
    }
    lassign [stats $sram_arrivals] s_low s_mean s_high
    lassign [stats $offsets] o_low o_mean o_high
    puts $report [format "  SRAM pins   %6d pins   insertion min %.3f  mean %.3f  max %.3f   skew to the register mean %+.3f to %+.3f" \
      [llength $sram_arrivals] $s_low $s_mean $s_high $o_low $o_high]
    foreach pin [dict get $sram_pins $name] offset $offsets {
      puts $report [format "    %-48s %+.3f" [get_full_name $pin] $offset]
    }
  }
}
close $report
