include = "signoff/batroun_dau.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another run's with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/batroun_dau.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# BENCHES
# The upset bench inverts bits of the next-pointer store in the SRAM models'
# arrays, which no port can do and the design's own bench may not reach.
[[extra_bench]]
top = "batroun_dau_upset_tb"
files = ["tests/upset/batroun_dau_upset_tb.sv", "tests/upset/dau_np_upset_port.sv"]
inc = ["tb"]
plusargs = ["+test=upset"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at floorplan and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.read_gray", "u_cmd_fifo.write_gray", "u_ltable.swept"]
reason = "the command FIFO's Gray pointers, and the end of the table sweep that opens cmd_ready, each through two flops of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.sync_meta", "u_rst_core.sync_out", "u_rst_host.sync_meta", "u_rst_host.sync_out"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through one two-flop synchroniser per clock"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_row[*].word"]
to = ["u_cmd_fifo.out_word"]
reason = "FIFO rows written in clk_host are read into clk_core only once the synchronised write pointer shows them written"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]", "cpl_data[8]", "cpl_data[9]"]
reason = "completion flags 7:1 are reserved, and time bits 1:0 lie below the latency table's finest unit of 4 cycles"

# DECKS
# The kit's extra rules take over an hour on this die; they are left out as
# at a release of over 10,000 cells, and the tool prints so on every run.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The committed LEF, Liberty and SDC views (make views-commit) equal the ones
# just built.
[[rebuilt]]
committed = "views/base/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/base/*.sdc"
built = "$flow/views/*.sdc"
