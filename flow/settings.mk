# Flow settings, by stage. Makefile includes this file; every setting reaches
# the tools as an environment variable.

DESIGN   := batroun_dau
THREADS  := 4

# KIT VIEWS
# Standard cells as the flow platform ships them: sign-off reads these copies.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

TECH_LEF        := $(PLATFORM)/lef/sg13g2_tech.lef
SC_LEF          := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS      := $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
LIB_SLOW        := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST        := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_SLOW := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Wire parasitics before extraction: fitted to sign-off's extraction, each
# corner's capacitance scaled as sign-off scales it (see flow/common/rc.tcl).
RC_TCL := flow/common/rc.tcl

# Cells the tools never pick: clock gates and the hold cell (the RTL
# instantiates its own gate), the flop drive the kit sets aside, and pads.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*

# SYNTHESIS
# ABC maps for delay with the clk_core period as target; driver and load of
# its outputs as the kit's flow platform sets them.
ABC_SCRIPT    := flow/synth/abc.script
ABC_PERIOD_PS := 7500
ABC_DRIVER    := sg13g2_buf_4
ABC_LOAD      := 6.0

# CONSTRAINTS
# func.sdc and shift.sdc are sign-off's modes; flow.sdc leaves the scan
# enable and test mode free, so that placement repairs shift paths too.
SDC_FLOW := flow/sdc/flow.sdc

# FLOORPLAN
# Core area = (macros + standard cells of the scan netlist) / CORE_UTIL, 1.6:1
# east-west. Frozen with the RTL of 6da1e56: (584,030 + 1,398,289 um2) / 0.56.
# Empty, the outline stage measures the netlist instead. The margin holds the
# supply ring.
CORE_UTIL      := 0.56
CORE_ASPECT    := 1.6
CORE_AREA_UM2  ?= 3539855
CORE_MARGIN    := 20
MACRO_HALO     := 20

# PLACEMENT
# Target density = uniform density + PLACE_DENSITY_ADDON, so that free sites
# stay spread through the core.
PLACE_DENSITY_ADDON := 0.10
# Free sites to the right of every cell in placement, clock tree and global
# route (flow/common/padding.tcl): the repairs' buffers then find room beside
# their drivers instead of packing whole windows.
PLACE_PADDING := 1
GPL_TIMING    := 1
SETUP_MARGIN  := 0.05
# Setup repair works on every violating endpoint, unbounded: bounded at 100
# iterations it stopped at -2.81 ns in run r3, and reached -0.39 ns unbounded.
SETUP_REPAIR_TNS := 100
HOLD_MARGIN   := 0.03
SCAN_CHAINS   := 8

# CLOCK TREE
# Planned from the sinks and the leaf-slew budget. Sinks of clk_core: 5,755
# registers on the ungated tree, 168 clock gates with 2 to 34 registers each
# (3,312 in all), 10 SRAM clock pins, over the 2.4 by 1.5 mm core; clk_host:
# 150 registers and 8 gates of 128. Liberty's fanout limit of 8 binds the
# clock nets too. Sign-off allows 150 ps at a clock pin at typical. Delays
# and edges below are the kit's Liberty at 60 ps input edge.
# Kit buffers only.
CTS_BUFFERS                := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Root and trunk: the strongest buffer. 300 um of clock wire and the next
# trunk buffer load it with about 75 fF, which it drives in 53 ps at slow;
# the wire's own resistance adds about 30 ps at the far end.
CTS_ROOT_BUFFER            := sg13g2_buf_16
# Leaf: 8 registers within 60 um load a leaf buffer with about 55 fF.
# sg13g2_buf_8 drives that in 42 ps at typical (64 ps at slow), under a
# third of the budget, and 150 fF still in 87 ps. sg13g2_buf_16, which the
# builder picks by itself, has twice the input capacitance and area for
# 13 ps less; sg13g2_buf_4 takes 71 ps and changes its delay twice as much
# per fF, which shows as skew between leaves.
CTS_LEAF_BUFFER            := sg13g2_buf_8
# Leaf clusters: the fanout limit, within 60 um.
CTS_CLUSTER_SIZE           := 8
CTS_CLUSTER_DIAMETER       := 60
# Clock gates on the builder's macro tree, in clusters of 150 um at most:
# left to itself it clusters them across up to 1.6 mm (diameters in um).
CTS_MACRO_CLUSTER_DIAMETER := 150
# Trunk buffers 300 um apart (um). At 100 um the tree had 13 to 14 buffers
# from root to register and 2.7 to 3.1 ns of insertion at slow (run r14):
# each stage costs 0.12 to 0.15 ns of buffer, where 300 um of wire between
# two stages adds about 0.03 ns.
CTS_BUF_DISTANCE           := 300
# A register left on a trunk net gets a buffer of its own (flow/cts/trunk_sinks.tcl).
CTS_TRUNK_SINK_BUFFER      := sg13g2_buf_4
# Clock gates trimmed one by one (flow/cts/gate_clocks.tcl). Delay buffer:
# sg13g2_buf_2, the lightest load on the macro tree, 0.13 ns into a gate's
# clock pin at slow (Liberty, with the 5 % late derate). Moves up the macro
# tree leave an error of 0.04 ns alone, under a third of a stage, and reach
# 400 um, a little over one trunk segment. Three passes: the second and
# third correct what the first predicted from the arrivals before it.
CTS_GATE_TRIM_BUFFER       := sg13g2_buf_2
CTS_GATE_TRIM_STAGE        := 0.13
CTS_GATE_TOLERANCE         := 0.04
CTS_GATE_RADIUS            := 400
CTS_GATE_PASSES            := 3

# ROUTING
# Signals and clocks on Metal2 to Metal5. Global-route reductions of 0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above keep detailed routing short at this
# size. Fillers only, no decap cells, placed before detailed routing. The
# antenna margin is in percent of the rule's ratio.
ANTENNA_CELL              := sg13g2_antennanp
ANTENNA_MARGIN            := 20
GRT_SIGNAL_LAYERS         := Metal2-Metal5
GRT_CLOCK_LAYERS          := Metal2-Metal5
GRT_ADJUSTMENTS           := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
GRT_CONGESTION_ITERATIONS := 50
GRT_ANTENNA_ITERATIONS    := 5
# Electrical repair at global route aims this many percent under the limits.
GRT_SLEW_MARGIN           := 30
GRT_CAP_MARGIN            := 20
FILL_CELLS                := sg13g2_fill_1 sg13g2_fill_2
DRT_END_ITER              := 30
DRT_REPAIR_ROUNDS         := 2

# REPAIR ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold on extracted parasitics, with margins,
# then the nets of added, resized or moved cells are routed again (changed;
# 'all' routes every signal net again); one pass for each setup margin in
# ns. Extraction as sign-off does it:
# the kit's RCX rules and the technology LEF's cut resistances in ohm.
ECO_REROUTE      := changed
ECO_SLEW_MARGIN  := 20
ECO_CAP_MARGIN   := 20
# The repair read a changed path up to 0.13 ns better than the extraction
# after its reroute did (trial on run r7's routed database), hence a margin
# above that. Passes run in one process, each with the global router
# holding the database's guides; without them a pass that removed a buffer
# stopped in setup repair on GRT-0703 (run r8, first attempt). A trial on
# run r14's routed database with margins 0.15 0.25 read, on extraction,
# setup +0.127 then +0.163 ns at slow_1p08V_125C and hold +0.028 then
# +0.031 ns at fast_1p32V_m40C after the two passes, with 0 DRC and 0
# antenna violations after each, 1,534 and 1,414 wires routed again, 41 and
# 43 min at 4 threads. One pass: the second gains 0.036 ns of setup for a
# second reroute, and the useful-skew stage takes the endpoints still under
# 0.05 ns.
ECO_SETUP_MARGIN := 0.15
ECO_HOLD_MARGIN  := 0.03
EXTRACT_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CUT_OHMS         := Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2
# Capacitance scale of each corner's SPEF: sign-off times the slow corner with
# max RC and the fast one with min RC.
RC_CORNER_SCALE  := slow 1.12 fast 0.88

# USEFUL SKEW ON THE ROUTED DATABASE
# Register endpoints under the target at the slow corner after the repair
# are clocked later by buffers in series on their own branch of the leaf,
# where their fan-out and input hold allow (flow/route/skew.tcl). The hold
# reserve (fast corner, base uncertainty) covers the flight revision's
# 20 ps more hold uncertainty with room to spare.
SKEW_SETUP_TARGET := 0.05
SKEW_HOLD_RESERVE := 0.10
SKEW_BUFFER       := sg13g2_buf_2
SKEW_MAX_DEPTH    := 3

# SRAM OUTPUT LOADS ON THE ROUTED DATABASE
# The SRAMs' Liberty limits every output to 0.064 pF at every corner, and
# repair_design does not buffer a net that a macro drives
# (flow/route/loads.tcl). Nets over the limit less ECO_CAP_MARGIN get an
# sg13g2_buf_4 in front of the pin.
MACRO_OUTPUT_CAP := 0.064
LOADS_BUFFER     := sg13g2_buf_4

# FINAL AND GDS
# The GDS merges the kit's standard-cell and SRAM layouts; the SRAMs' empty
# bit-kit cells are theirs.
SC_GDS          := $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS       := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
KLAYOUT_LYT     := $(PLATFORM)/sg13g2.lyt
LAYER_MAP       := $(PLATFORM)/sg13g2.map
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# MEASUREMENTS
# The database that 'make measure' reads: cts, grt or final.
MEASURE_STAGE ?= final

# FLIGHT REVISION
# The ECO's four passes repair transition to these many percent under
# 0.6 ns, setup to a margin, and hold to this margin over 60 ps of
# uncertainty. The later passes
# have the wider margin, since their new nets carry estimates; each also
# buffers the nets that the pass before left over 0.6 ns (8 after the first
# pass and 1 after the second in run r11).
FLIGHT_SLEW_MARGIN := 10 15 15 15
FLIGHT_CAP_MARGIN  := 10
FLIGHT_HOLD_MARGIN := 0.02
# Setup is repaired in every pass to this margin at the slow corner: in run
# r14 the second pass's transition repair chained buffers on a timestamp
# fan-out and left -0.174 ns on the extraction.
FLIGHT_SETUP_MARGIN := 0.15
FLIGHT_MAX_MOVE    := 18 8
# Where the rows are too full to legalise a resized cell, the resizes within
# this radius (um) are undone and their nets buffered, for up to this many
# rounds (eco/flight/eco.tcl).
FLIGHT_UNDO_RADIUS := 40
FLIGHT_UNDO_ROUNDS := 5
# From the second pass on, a net that the pass before left over 0.6 ns gets
# this buffer beside its driver.
FLIGHT_FORCE_BUFFER := sg13g2_buf_4
