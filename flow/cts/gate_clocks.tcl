# Clock gates trimmed one by one against the ungated registers.
#
# Why: the tree builder hangs the clock gates on a macro tree of their own
# and balances it against the register tree with delay buffers, for a
# cluster of gates at a time. Each gate's own tree is tight (run r14's tree
# at the cts stage, slow corner: a gate's registers within 0.12 ns of one
# another, 0.02 ns on average), but one cluster holds gates whose trees
# differ in depth: the gates' registers came out from 0.07 ns before to
# 0.36 ns after the ungated registers' mean, while the ungated registers
# spanned 0.17 ns of the clock's 0.44 ns skew.
#
# Each gate is trimmed on its own, from the arrivals measured:
# - registers early by half a stage or more: delay buffers in front of the
#   gate's clock pin, one for each stage delay it is early;
# - late by more than the tolerance: first its own delay buffers go, then
#   its clock pin moves up the macro tree, onto the input net of a buffer
#   above it whose arrival is nearest the one wanted, within a radius and
#   Liberty's fanout limit.
# Passes repeat on the arrivals of the last one. When even the earliest
# gate stays late (a macro tree too shallow to reach up), delay buffers go
# in front of the ungated registers' own root instead and the passes run
# again. The macro tree's buffers left without sinks go at the end.
# Arrivals are the late ones at the session's slowest corner, as the timer
# reports them.

proc gate_is_buffer {master} {
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]}]
}
proc gate_is_clock_gate {master} {
  return [string match "sg13g2_*lgcp_*" $master]
}
proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc gate_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "gate clocks: [$inst getName] has no output"
}
proc gate_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "gate clocks: [$inst getName] has no input"
}
proc gate_load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc gate_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Late arrival of the rising clock edge at a database pin, in ns.
proc gate_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "gate clocks: no timing pin for $name"
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || abs($late) > 1e6} {
    error "gate clocks: no clock arrival at $name"
  }
  return $late
}
proc gate_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}
proc gate_unique_name {block prefix} {
  set index 1
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# CLOCK SINKS BELOW A NET
# Register and macro clock pins reached through buffers, and the clock
# gates met on the way (not entered).
proc gate_sinks_below {net sinks_var gates_var} {
  upvar 1 $sinks_var sinks $gates_var gates
  foreach iterm [gate_load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[gate_is_clock_gate $master]} {
      lappend gates $inst
    } elseif {[gate_is_buffer $master]} {
      set out [gate_output_net $inst]
      if {$out ne "NULL"} {
        gate_sinks_below $out sinks gates
      }
    } else {
      lappend sinks $iterm
    }
  }
}

# TRIM BUFFERS
# A gate's own delay buffers, from its clock pin up.
proc gate_trim_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [gate_driver_inst $net]
    if {$driver eq "NULL" || ![string match "gate_trim_buf_*" [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[gate_input_iterm $driver] getNet]
  }
}
# One more in front of the clock pin, at the gate.
proc gate_add_trim {gate master} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master [gate_unique_name $block gate_trim_buf]]
  set out [odb::dbNet_create $block [gate_unique_name $block gate_trim_net]]
  $out setSigType CLOCK
  [gate_input_iterm $buffer] connect $net
  [gate_output_iterm $buffer] connect $out
  $clock_pin disconnect
  $clock_pin connect $out
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
# The one nearest the clock pin goes.
proc gate_remove_trim {gate} {
  set clock_pin [$gate findITerm CLK]
  set out [$clock_pin getNet]
  set buffer [gate_driver_inst $out]
  set in [[gate_input_iterm $buffer] getNet]
  $clock_pin disconnect
  $clock_pin connect $in
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

# The buffer at the root of the ungated registers' own tree: down from the
# port's net while one buffer leads to both registers and gates, the one
# that leads to registers alone.
proc gate_register_root {net} {
  while {1} {
    set next NULL
    foreach iterm [gate_load_iterms $net] {
      set inst [$iterm getInst]
      if {![gate_is_buffer [[$inst getMaster] getName]] || [gate_output_net $inst] eq "NULL"} {
        continue
      }
      set sinks {}
      set gates {}
      gate_sinks_below [gate_output_net $inst] sinks gates
      if {![llength $sinks]} {
        continue
      }
      if {![llength $gates]} {
        return $inst
      }
      if {$next ne "NULL"} {
        return NULL
      }
      set next $inst
    }
    if {$next eq "NULL"} {
      return NULL
    }
    set net [gate_output_net $next]
  }
}
# A delay buffer in front of an instance's input, at the instance.
proc gate_add_delay_before {inst master buffer_prefix net_prefix} {
  set block [ord::get_db_block]
  set input [gate_input_iterm $inst]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block $master [gate_unique_name $block $buffer_prefix]]
  set out [odb::dbNet_create $block [gate_unique_name $block $net_prefix]]
  $out setSigType CLOCK
  [gate_input_iterm $buffer] connect $net
  [gate_output_iterm $buffer] connect $out
  $input disconnect
  $input connect $out
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# UP THE MACRO TREE
# The input nets of the buffers above the gate's clock net, nearest first,
# while a buffer drives them.
proc gate_nets_above {gate} {
  set nets {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [gate_driver_inst $net]
    if {$driver eq "NULL" || ![gate_is_buffer [[$driver getMaster] getName]]} {
      return $nets
    }
    set net [[gate_input_iterm $driver] getNet]
    if {[gate_driver_inst $net] eq "NULL"} {
      # The port's own net: its driver is outside the block.
      return $nets
    }
    lappend nets $net
  }
}
proc gate_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
    }
  }
  return $distance
}

# TRIM
# port: the clock's port. trim_buffer: master of the delay buffers.
# stage: the delay of one such buffer at a gate's clock pin, in ns at the
# slowest corner; tolerance: the error left alone, in ns. max_fanout:
# Liberty's fanout limit. radius: how far, in um, a gate may reach up.
proc trim_clock_gates {port trim_buffer stage tolerance max_fanout radius passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $trim_buffer]
  if {$master eq "NULL"} {
    error "gate clocks: no master $trim_buffer"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "gate clocks: no net on port $port"
  }
  set sinks {}
  set gates {}
  gate_sinks_below [$bterm getNet] sinks gates
  if {![llength $gates]} {
    puts "gate clocks: no clock gate below $port"
    return 0
  }
  set registers {}
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} {
    error "gate clocks: no ungated register below $port"
  }

  set shifted 0
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    estimate_parasitics -placement
    set target [gate_mean [lmap iterm $registers {gate_arrival $iterm}]]
    set errors {}
    set added 0
    set removed 0
    set moved 0
    foreach gate $gates {
      set gate_sinks {}
      set inner {}
      gate_sinks_below [gate_output_net $gate] gate_sinks inner
      if {![llength $gate_sinks]} {
        error "gate clocks: [$gate getName] clocks no register"
      }
      set error [expr {[gate_mean [lmap iterm $gate_sinks {gate_arrival $iterm}]] - $target}]
      lappend errors $error
      if {$pass > $passes || abs($error) <= $tolerance} {
        continue
      }
      # Delay buffers come in whole stages: an error under half a stage
      # stays, as one more buffer would make it larger.
      set steps [expr {int(round(abs($error) / $stage))}]
      if {$error < 0} {
        for {set i 0} {$i < $steps} {incr i} {
          gate_add_trim $gate $master
          incr added
        }
        continue
      }
      # Late: its own delay buffers first.
      set chain [gate_trim_chain $gate]
      if {[llength $chain] && $steps > 0} {
        for {set i 0} {$i < min([llength $chain], $steps)} {incr i} {
          gate_remove_trim $gate
          incr removed
        }
        continue
      }
      # Then up the macro tree, to the net whose loads arrive nearest the
      # gate's arrival less its error.
      set clock_pin [$gate findITerm CLK]
      set want [expr {[gate_arrival $clock_pin] - $error}]
      lassign [$clock_pin getAvgXY] found gx gy
      set best NULL
      set best_cost [expr {$error - $tolerance}]
      foreach net [gate_nets_above $gate] {
        set loads [gate_load_iterms $net]
        if {[llength $loads] >= $max_fanout || [gate_distance $net $gx $gy] > $radius} {
          continue
        }
        set cost [expr {abs([gate_mean [lmap iterm $loads {gate_arrival $iterm}]] - $want)}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best ne "NULL"} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved
      }
    }
    puts [format "gate clocks: %s %s, %d gates, their registers' means from %+.3f to %+.3f ns of the ungated mean %.3f ns; %d delay buffers added, %d removed, %d gates moved up" \
      $port [expr {$pass > $passes ? "after the passes" : "pass $pass"}] [llength $gates] \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $target $added $removed $moved]

    # ALL GATES LATE
    # When even the earliest gate is late by more than the tolerance (its
    # macro tree has no net early enough), the ungated registers move
    # instead: delay buffers at the root of their own tree, as many stages
    # as centre the gates, and the passes run again.
    set shift [expr {int(round(([tcl::mathfunc::min {*}$errors] + [tcl::mathfunc::max {*}$errors]) / 2.0 / $stage))}]
    if {$pass == $passes + 1 && !$shifted && [tcl::mathfunc::min {*}$errors] > $tolerance && $shift > 0} {
      set root [gate_register_root [$bterm getNet]]
      if {$root eq "NULL"} {
        puts "gate clocks: $port, the ungated registers have no root of their own; gates left late"
        break
      }
      for {set i 0} {$i < $shift} {incr i} {
        gate_add_delay_before $root $master register_delay_buf register_delay_net
      }
      puts "gate clocks: $port, $shift delay buffers in front of [$root getName], the ungated registers' root"
      set shifted 1
      set pass 0
    }
  }
  remove_dead_clock_buffers $port
  return [llength $gates]
}

# DEAD BUFFERS
# Buffers below a port that no longer lead to a clock sink, with the dummy
# loads on their nets, go; so do their nets.
proc remove_dead_clock_buffers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set dead {}
  gate_collect_dead [$bterm getNet] dead
  set removed 0
  foreach inst $dead {
    set out [gate_output_net $inst]
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
    incr removed
  }
  puts "gate clocks: $removed buffers without sinks removed below $port"
  return $removed
}
# Returns 1 when a sink lies below the net; gathers dead buffers.
proc gate_collect_dead {net dead_var} {
  upvar 1 $dead_var dead
  set live 0
  set dummies {}
  set dead_here {}
  foreach iterm [gate_load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[gate_is_buffer $master]} {
      set out [gate_output_net $inst]
      if {$out eq "NULL"} {
        lappend dummies $inst
      } elseif {[llength [gate_load_iterms $out]] == 0} {
        lappend dead_here $inst
      } elseif {[gate_collect_dead $out dead]} {
        set live 1
      } else {
        lappend dead_here $inst
      }
    } else {
      set live 1
    }
  }
  if {!$live} {
    lappend dead {*}$dummies
  }
  lappend dead {*}$dead_here
  return $live
}
