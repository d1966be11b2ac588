source flow/common/views.tcl
source flow/common/padding.tcl
read_db $::env(FLOW_DIR)/place/3_design.odb
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

# TIMING REPAIR, SLOW AND FAST CORNERS
# Setup at slow_1p08V_125C, hold at fast_1p32V_m40C, with ideal clocks; the
# shift paths are timed because the flow's SDC leaves scan_en free.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLIES
# New buffers and ties join the grid by the floorplan's connection rules.
global_connect

write_db $::env(FLOW_DIR)/place.odb
