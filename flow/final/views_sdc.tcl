# One mode's SDC, written out self-contained: the mode's constraints read on
# the final database, at the flow's two corners with their SPEF, and written
# back by OpenSTA. The port budgets' reference pins are resolved to the
# register that at_mean_arrival picks here; nothing is sourced and no path
# of the build machine remains.
# VIEW_MODE names the mode, VIEW_MODE_SDC its constraints.
source flow/common/views.tcl
source flow/route/extract.tcl
read_db $::env(FLOW_DIR)/final.odb
read_corner_spefs $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(FLOW_DIR)/views/$::env(DESIGN)_$::env(VIEW_MODE).sdc
