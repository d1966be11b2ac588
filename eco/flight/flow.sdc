# Flight revision, flow constraints: the base revision's, with the flight
# derating review's hold uncertainty and core-net transition limit.
source flow/sdc/flow.sdc

# FLIGHT LIMITS
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.6 [current_design]
