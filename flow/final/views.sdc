# Hand-off timing views: the functional clocks through the built tree, scan
# off. Port budgets, drivers and loads are the chip's, so they stay out:
# a driving cell here would be counted into every arc of the model.

# CLOCKS
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_host -period 8.0 [get_ports clk_host]
set_propagated_clock [all_clocks]

# CASE ANALYSIS
# Scan is off in the functional mode: no shift, no test bypass.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in the functional mode.
set_case_analysis 0 [get_ports scan_en]
