set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/floorplan/5_pins.odb

# GLOBAL CONNECTIONS
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 with TopMetal1 stripes, stacked down at every crossing, and
# a ring on Metal5 and TopMetal1; the block's supply pins are the TopMetal1
# shapes. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring

# Metal5 stripes run along the rows, so they cross no rail. Each is centred
# half a row from the rails (offset 5.67 um from the core edge, 3.78 um rows,
# pitch 52.92 um = 14 half rows), which keeps it clear of the rail stacks
# below the TopMetal1 stripes; a stripe over a rail stops pdngen (PDN-0179).
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -spacing 25.46 -pitch 52.92 -offset 5.67 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4: Metal5 stripes cross them
# and join the TopMetal1 stripes above.
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(FLOW_DIR)/floorplan.odb
