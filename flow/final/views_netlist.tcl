# Gate netlists of the final database: the logical netlist without the
# physical cells, for simulation and timing, and the physical netlist with
# every cell and the supply connections, for LVS.
# Physical cells are those that the LEF classes as spacers (fillers and
# decaps), antenna diodes, well taps and end caps: none has a logic function.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final.odb

set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical [$master getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr used $master
  }
}
puts "views: physical cells left out of the logical netlist: $used"
if {![dict size $used]} {
  error "views: the database has no physical cell; the LEF classes were not read"
}

set views $::env(FLOW_DIR)/views/$::env(DESIGN)
write_verilog -remove_cells [dict keys $used] $views.v
write_verilog -include_pwr_gnd ${views}_phys.v
