# Area only: no timing views.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set stage $::env(MEASURE_STAGE)
set database $::env(FLOW_DIR)/$stage.odb
if {![file exists $database]} {
  error "utilisation: no database $database"
}
read_db $database

# UTILISATION
# Standard cells and macros over the core; standard cells over the rows
# left free of macros and halos. Fillers are not counted as cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set fillers $::env(FILL_CELLS)
set macro_area 0.0
set cell_area 0.0
set filler_area 0.0
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$name in $fillers} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    # The tree builder names its buffers clkbuf_*.
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts "clock buffers"
      continue
    }
    foreach {kind pattern} {flops sg13g2_*df* buffers sg13g2_buf_* inverters sg13g2_inv_* \
        "delay cells" sg13g2_dlygate* "antenna cells" sg13g2_antennanp ties sg13g2_tie*} {
      if {[string match $pattern $name]} {
        dict incr counts $kind
        break
      }
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
if {$core_area <= 0 || $row_area <= 0 || !$cells} {
  error "utilisation: $database has no core, rows or cells"
}
set report [open $::env(FLOW_DIR)/reports/measure_${stage}_utilisation.rpt w]
puts $report "Utilisation: $stage database"
puts $report [format "core area                      %12.0f um2" $core_area]
puts $report [format "macro area                     %12.0f um2" $macro_area]
puts $report [format "standard-cell area             %12.0f um2 (%d cells, fillers aside)" $cell_area $cells]
puts $report [format "filler area                    %12.0f um2" $filler_area]
puts $report [format "free row area                  %12.0f um2" $row_area]
puts $report [format "utilisation, cells and macros  %12.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "density of the free rows       %12.1f %%" [expr {100.0 * $cell_area / $row_area}]]
foreach kind {flops "clock buffers" buffers inverters "delay cells" "antenna cells" ties} {
  puts $report [format "%-30s %12d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
close $report
