# What a repair on the routed database changed, and the wires it spoils.
#
# Why: routing every signal net again after a repair moves the long paths
# that the repair did not touch (run r5: up to 1 ns either way), and takes
# as long as the first detailed route. Only the nets whose pins were added,
# removed, resized or moved lose their wires; the router connects them on
# the incremental global route's guides and leaves the rest as they are.

# Each cell's master, place and orientation.
proc eco_cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Each signal net's pins, as instance/pin names in order.
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names "PIN/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Cells added, resized or moved between two states.
proc eco_changed_cells {before after} {
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# Nets to route again: those whose pin list changed, new nets, and every net
# on a changed cell (its pins moved or took another shape). A net whose pin
# moved but kept its wire is what the router cannot read back (DRT-1010,
# diagonal segments beside repaired cells, run r5). Nets on SRAM and port
# pins keep their wires like any other: with all of them kept, the router
# read run r14's routed database and finished the repair's reroute without
# DRT-1010 (267 nets routed against 1,713 with them).
proc eco_changed_nets {pins_before pins_after changed_cells} {
  set nets [dict create]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  set block [ord::get_db_block]
  foreach name $changed_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Destroys the wires of the named nets; returns how many had one.
proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Destroys every signal net's wire (the fallback when the router cannot
# finish incrementally); returns how many.
proc eco_destroy_all_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}
