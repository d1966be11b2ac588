source flow/common/views.tcl
source flow/route/extract.tcl
read_db $::env(FINAL_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)

# SUPPLIES
# Every cell the tree, repairs, antennas and fill added is on the grid.
global_connect

write_db $::env(FLOW_DIR)/final.odb

# HAND-OFF VIEWS
# Netlists without fillers, one with supply connections for LVS; the SDC as
# timed, with the port budgets' reference pins written out.
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(FLOW_DIR)/final_pwr.v
write_sdc -no_timestamp $::env(FLOW_DIR)/final.sdc

# EXTRACTION
# As sign-off extracts; the measurements read this SPEF at both corners.
extract_routed $::env(FLOW_DIR)/final.spef
