# SRAM clock pins on the register tree.
#
# Why: the tree builder puts every macro clock pin on a macro tree of its
# own and balances it against the registers only roughly (run r9: the SRAMs
# from 0.035 ns before to 0.167 ns after the registers' mean at the slow
# corner). The pins are taken off the clock before the tree is built; once
# it stands, each pin gets a buffer of its own that hangs beside a leaf
# buffer of the register tree near the pin, on that buffer's input net, so
# the SRAM is clocked one stage down the same tree as its capture flops.

proc detach_sram_clocks {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $clock} {
        continue
      }
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  puts "sram clocks: [llength $pins] macro clock pins taken off $clock"
  return $pins
}

# Buffers of the ungated tree below a port: clock gates end a branch.
proc register_tree_buffers {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set queue [list [$bterm getNet]]
  set buffers {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $buffers
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc attach_sram_clocks {pins port max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # LEAF BUFFERS
  # Those of the ungated tree that drive registers' clock pins.
  set leaves {}
  foreach buffer [register_tree_buffers $port] {
    set out [[$buffer findITerm X] getNet]
    if {$out eq "NULL"} {
      puts "sram clocks: [$buffer getName] drives nothing"
      continue
    }
    foreach iterm [$out getITerms] {
      if {[string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $buffer
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "sram clocks: no leaf buffer below $port"
  }

  set index 0
  foreach pin $pins {
    lassign $pin inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      error "sram clocks: $inst_name/$mterm_name has no shape"
    }

    # NEAREST LEAF WITH ROOM ON ITS INPUT NET
    # The new buffer is one more load there, within Liberty's fanout limit.
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
      set parent [[$leaf findITerm A] getNet]
      if {[net_loads $parent] >= $max_fanout} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "sram clocks: no leaf buffer with room for $inst_name/$mterm_name"
    }

    # BUFFER BESIDE THE LEAF
    # Placed at the leaf buffer; detailed placement legalises it.
    incr index
    set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buf_$index]
    set net [odb::dbNet_create $block sram_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    lassign [$best getLocation] lx ly
    $buffer setLocation $lx $ly
    $buffer setPlacementStatus PLACED
    puts [format "sram clocks: %s/%s on sram_clock_buf_%d (%s) beside %s, %.1f um from the pin" \
      $inst_name $mterm_name $index [[$best getMaster] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  return $index
}
