source flow/measure/load.tcl

# CLOCK TREE: CELLS AND POWER
# For each clock, the cells of its tree, walked from the clock's port through
# buffers, inverters and clock gates to the register and SRAM clock pins:
# buffers by kind (trunk, leaf, dummy load), clock gates, the slowest edge
# at a register or SRAM clock pin, and the tree's share of the block's power
# at this corner. Insertion and skew are in
# flow/measure/clocks.tcl. Any figure that cannot be computed stops the run.
#
# Kinds. A leaf buffer drives register or SRAM clock pins; a dummy load (the
# tree builder's clkload cells) drives nothing; every other buffer or
# inverter of the tree is a trunk buffer.
#
# Power. Switching activity as OpenSTA sets it by default, written out so
# that the assumption stands in the report: clocks toggle twice a period,
# every other input 0.1 times a period, propagated through the logic.

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set_power_activity -input -activity 0.1

proc is_buffer {master} {
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]}]
}
proc is_clock_gate {master} {
  return [string match "sg13g2_*lgcp_*" $master]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# find_pin takes the database's escaped name as it stands.
proc is_register_clock_pin {iterm register_pins} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock tree: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict exists $register_pins [get_full_name $pin]]
}
proc inst_power {inst} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    error "clock tree: no timing instance for [$inst getName]"
  }
  set total [lindex [sta::instance_power $sta_inst $::scene] 3]
  if {![string is double -strict $total] || $total < 0} {
    error "clock tree: no power for [$inst getName]"
  }
  return $total
}

# BLOCK POWER
# design_power lists internal, switching, leakage and total of the design
# first, then of each group.
set block_power [lindex [sta::design_power $scene] 3]
if {![string is double -strict $block_power] || $block_power <= 0} {
  error "clock tree: no block power at $corner_name"
}

set report [open $reports/measure_${stage}_clock_tree_$corner.rpt w]
puts $report "Clock tree cells and power: $heading"
puts $report "Power with clocks toggling twice a period and inputs 0.1 times a period, in mW."
puts $report [format "block power %.3f mW" [expr {$block_power * 1e3}]]

set all_tree_power 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock tree: $name has [llength $sources] sources, the walk takes one port"
  }
  set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock tree: $name has no port net"
  }

  set register_pins [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set register_pins [get_full_name $pin] 1
  }

  # WALK
  # Breadth first from the port's net; each net is entered once.
  set counts [dict create trunk 0 leaf 0 dummy 0 gate 0 sink 0 other 0]
  set masters [dict create]
  set power 0.0
  set sink_slew 0.0
  set sink_slew_pin ""
  set seen [dict create]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $master] || [is_clock_gate $master]} {
        set out [output_net $inst]
        set power [expr {$power + [inst_power $inst]}]
        dict incr masters $master
        if {[is_clock_gate $master]} {
          dict incr counts gate
        } elseif {$out eq "NULL" || [llength [$out getITerms]] < 2} {
          dict incr counts dummy
          continue
        } else {
          # Leaf: a register or SRAM clock pin among the loads.
          set leaf 0
          foreach load [$out getITerms] {
            if {[$load isInputSignal] && [$load getSigType] ne "POWER"} {
              set lmaster [[$load getInst] getMaster]
              if {[$lmaster isBlock] || (![is_buffer [$lmaster getName]] && ![is_clock_gate [$lmaster getName]])} {
                set leaf 1
                break
              }
            }
          }
          dict incr counts [expr {$leaf ? "leaf" : "trunk"}]
        }
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$inst getMaster] isBlock] || [is_register_clock_pin $iterm $register_pins]} {
        dict incr counts sink
        set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {$slew eq "" || ![string is double -strict $slew]} {
          error "clock tree: no slew at [$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {$slew > $sink_slew} {
          set sink_slew $slew
          set sink_slew_pin "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } else {
        dict incr counts other
      }
    }
  }
  set buffers [expr {[dict get $counts trunk] + [dict get $counts leaf] + [dict get $counts dummy]}]
  if {$buffers == 0 || [dict get $counts sink] == 0} {
    error "clock tree: $name has $buffers buffers and [dict get $counts sink] sinks; no tree built"
  }
  set all_tree_power [expr {$all_tree_power + $power}]

  puts $report ""
  puts $report "$name, period [get_property $clock period] ns"
  puts $report [format "  buffers %5d   trunk %5d  leaf %5d  dummy loads %4d   clock gates %4d   sinks %6d   other loads %d" \
    $buffers [dict get $counts trunk] [dict get $counts leaf] [dict get $counts dummy] \
    [dict get $counts gate] [dict get $counts sink] [dict get $counts other]]
  puts $report [format "  slowest edge at a sink clock pin %.3f ns, %s" $sink_slew $sink_slew_pin]
  puts $report [format "  tree power %.3f mW, %.1f %% of the block" [expr {$power * 1e3}] [expr {100.0 * $power / $block_power}]]
  foreach master [lsort [dict keys $masters]] {
    puts $report [format "    %-20s %5d" $master [dict get $masters $master]]
  }
}
puts $report ""
puts $report [format "all clock trees %.3f mW, %.1f %% of the block" [expr {$all_tree_power * 1e3}] [expr {100.0 * $all_tree_power / $block_power}]]
close $report
