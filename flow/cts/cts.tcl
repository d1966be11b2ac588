source flow/common/views.tcl
source flow/common/padding.tcl
source flow/cts/trunk_sinks.tcl
source flow/cts/sram_clocks.tcl
source flow/cts/gate_clocks.tcl
read_db $::env(FLOW_DIR)/place.odb
read_sdc $::env(SDC_FLOW)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

# SRAM CLOCK PINS OFF THE TREE
# They join the register tree once it is built (flow/cts/sram_clocks.tcl).
set sram_clock_pins [detach_sram_clocks clk_core]

# CLOCK TREE
# Planned from the sinks and the leaf-slew budget (flow/settings.mk, CLOCK
# TREE): Liberty's fanout limit of 8 holds on clock nets too, so leaf
# clusters hold 8 sinks at most, driven by a leaf buffer sized for the
# budget; trunk buffers stand at a bounded distance. The builder's dummy
# loads stay out: they even out the pin load of buffers at one level and
# ignore the wire, and each toggles as much input as a leaf buffer (run
# r14: 636 of them, a fifth of clk_core's clock buffers). No non-default
# rule: with one, repair_timing after the tree stops on ODB-0445. The clock
# gates stay on the builder's macro tree, in clusters of 150 um at most
# (left to itself it clusters them across up to 1.6 mm), and are trimmed
# one by one below. Clock wires are estimated with the platform's
# correlated clock RC: estimated on Metal4 and Metal5, the tree had more
# skew.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -dont_use_dummy_load -apply_ndr none -repair_clock_nets

# REGISTERS ON TRUNK NETS
# Each gets a leaf buffer of its own (flow/cts/trunk_sinks.tcl).
isolate_trunk_sinks $::env(CTS_TRUNK_SINK_BUFFER)

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each on a buffer beside a leaf buffer near it; the leaf's input net keeps
# to Liberty's fanout limit, the same 8 as the leaf clusters.
attach_sram_clocks $sram_clock_pins clk_core $::env(CTS_CLUSTER_SIZE)

# CLOCK GATES TRIMMED
# Each gate's registers onto the ungated registers' mean
# (flow/cts/gate_clocks.tcl), within Liberty's fanout limit.
foreach port {clk_core clk_host} {
  trim_clock_gates $port $::env(CTS_GATE_TRIM_BUFFER) $::env(CTS_GATE_TRIM_STAGE) \
    $::env(CTS_GATE_TOLERANCE) $::env(CTS_CLUSTER_SIZE) $::env(CTS_GATE_RADIUS) $::env(CTS_GATE_PASSES)
}

# CONSTRAINTS WITH THE TREE
# Sourced again: clocks propagate, and the port budgets count from the
# registers' mean arrival through at_mean_arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL REPAIR
repair_design -verbose

# TIMING REPAIR, SLOW AND FAST CORNERS
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# SUPPLIES
# Tree and repair buffers join the grid by the floorplan's connection rules.
global_connect

write_db $::env(FLOW_DIR)/cts.odb
