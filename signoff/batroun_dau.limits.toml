# BATROUN-DAU, industrial (base) revision: the specification's limits.
# Source: the requirements, "Targets" and "Function". Corners are the kit's
# defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# About 31,000 placed standard cells are planned; this ceiling is twice that,
# since synthesis settings alone move the count by half.
cells = 62000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[timing]
max_slew_ns = 1.0              # core nets, base revision

# Functional clocks. The first entry that matches binds, so each names its mode.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5                # 133.3 MHz, half the 266 MT/s channel rate
uncertainty_ns = [0.040, 0.225]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 8.0                # 125 MHz, asynchronous to clk_core
uncertainty_ns = [0.040, 0.225]

# Scan shift: both clock ports at 25 MHz.
[[timing.clock]]
name = ["clk_core", "clk_host"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.040, 0.225]

# Port budgets in the functional mode.
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 3.2]          # command port, of clk_host
output_ns = [0.0, 3.8]         # cmd_ready

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 3.4]          # completion port
output_ns = [0.0, 3.8]         # cpl_ready

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]          # dsp_ready
output_ns = [0.0, 3.8]         # dispatch port

# Any other port that the functional mode times (scan_out, say) takes the
# completion and dispatch budgets.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

# Scan shift: every constrained port, scan_in and scan_out among them.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads of every port, clocks included, in every mode.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Sustained rate: one admission and one completion every two clk_core cycles,
# measured by the bench's workload run over its saturated window.
[[goal]]
figure = "bench_admit_interval"
max = 2.0

[[goal]]
figure = "bench_cpl_interval"
max = 2.0

# A completion's correction reaches the selection within 6 cycles.
[[goal]]
figure = "bench_correction_cycles"
max = 6

# Outline, fixed at RTL freeze from a 56% starting utilisation counted as
# (standard cells + macros) / core: core 2,376.96 x 1,489.32 um (1.6:1 east-west),
# die 2,417.28 x 1,534.68 um = 3,709,751 um2.
[[goal]]
figure = "die_area_um2"
min = 3709700
max = 3709800
