# Antenna cells at the SRAMs. check_antennas judges a net against the SRAMs'
# LEF abstracts, not their layout, so a net across an SRAM's edge can break
# the antenna rule in the GDS while it passes. Each SRAM input gets an
# antenna cell just outside the halo, in front of the pin; each gate that an
# SRAM output drives gets one at its side.

proc sram_antennas {master_name halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "sram_antennas: no master $master_name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [expr {round($halo * $dbu)}]
  set core [$block getCoreArea]
  set count 0
  set inputs 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        # In front of the pin, on the macro edge that the pin is nearest.
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}] \
          west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}]]
        set side south
        set nearest [lindex $edges 1]
        foreach {name distance} $edges {
          if {$distance < $nearest} {
            set side $name
            set nearest $distance
          }
        }
        switch $side {
          south { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $halo - $height}] }
          north { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $halo}] }
          west  { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$py - $height / 2}] }
          east  { set x [expr {[$box xMax] + $halo}]; set y [expr {$py - $height / 2}] }
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        sram_antenna_add $block $master $net $x $y count
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
          set cell [$inst getBBox]
          sram_antenna_add $block $master $net [$cell xMin] [$cell yMin] count
          incr gates
        }
      }
    }
  }
  puts "sram_antennas: $count cells, $inputs at SRAM inputs, $gates at gates that SRAM outputs drive"
  return $count
}

proc sram_antenna_add {block master net x y counter} {
  upvar $counter count
  set inst [odb::dbInst_create $block $master "sram_antenna_$count"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  incr count
}
