source flow/common/views.tcl
source flow/common/padding.tcl
read_db $::env(FLOW_DIR)/place/2_scan.odb
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
# Each switching port drives or is driven by a buffer of its own; the clock
# ports get theirs from the tree.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Transition (1.0 ns from the SDC), capacitance and the kit's fanout of 8.
estimate_parasitics -placement
repair_design -verbose

# LEGALISATION
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SUPPLIES
# New buffers and ties join the grid by the floorplan's connection rules.
global_connect

write_db $::env(FLOW_DIR)/place/3_design.odb
