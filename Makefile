# BATROUN-DAU implementation flow: synthesis, floorplan and placement.
# A stage is redone when the content of its inputs changes: flow/stamp.py
# rewrites the stage's stamp only when the hash of its inputs differs.

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_DIR ?= build/flow
PYTHON   ?= python3
include flow/settings.mk

# The RTL list comes from design.json unless RTL_FILES is given.
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES    := $(shell $(PYTHON) flow/design_files.py files)
RTL_INCLUDES := $(shell $(PYTHON) flow/design_files.py inc)
RTL_DEFINES  := $(shell $(PYTHON) flow/design_files.py defines)
endif

export DESIGN THREADS FLOW_DIR PLATFORM TECH_LEF SC_LEF MACRO_LEFS LIB_SLOW LIB_FAST
export MACRO_LIBS_SLOW MACRO_LIBS_FAST RC_TCL DONT_USE
export RTL_FILES RTL_INCLUDES RTL_DEFINES ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER ABC_LOAD
export SDC_FLOW CORE_UTIL CORE_ASPECT CORE_AREA_UM2 CORE_MARGIN MACRO_HALO
export PLACE_DENSITY_ADDON PLACE_PADDING GPL_TIMING SETUP_MARGIN SETUP_REPAIR_TNS HOLD_MARGIN SCAN_CHAINS

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PY   := openroad -no_init -no_splash -threads $(THREADS) -python -exit
STAMP    := $(PYTHON) flow/stamp.py
STAMPS   := $(FLOW_DIR)/stamps
LOGS     := $(FLOW_DIR)/logs
REPORTS  := $(FLOW_DIR)/reports
export SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST  := $(SYNTH_DIR)/$(DESIGN).v
KIT_VIEWS := $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIBS_SLOW) $(MACRO_LIBS_FAST) $(RC_TCL)
SDC_FILES := $(wildcard flow/sdc/*)
COMMON    := $(wildcard flow/common/*)

# Each stage's stamp holds the values of its own settings.
SYNTH_VARS := DESIGN DONT_USE RTL_INCLUDES RTL_DEFINES ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER ABC_LOAD
FLOORPLAN_VARS := CORE_UTIL CORE_ASPECT CORE_AREA_UM2 CORE_MARGIN MACRO_HALO
PLACE_VARS := DONT_USE MACRO_HALO PLACE_PADDING SDC_FLOW RC_CORNER_SCALE PLACE_DENSITY_ADDON GPL_TIMING SCAN_CHAINS
REPAIR_VARS := DONT_USE PLACE_PADDING SDC_FLOW RC_CORNER_SCALE SETUP_MARGIN SETUP_REPAIR_TNS HOLD_MARGIN
settings = $(foreach v,$(1),"$(v)=$($(v))")

.PHONY: synth floorplan global_place place early check-floorplan clean-flow FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/place.odb
global_place: $(FLOW_DIR)/place/2_scan.odb

# SYNTHESIS
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ $(call settings,$(SYNTH_VARS)) "YOSYS=$$(yosys -V)" \
	  -- $(RTL_FILES) $(wildcard flow/synth/*) $(LIB_SLOW) $(MACRO_LIBS_SLOW)

$(NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL (design.json absent and RTL_FILES unset)"; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	yosys -q -c flow/synth/synth.tcl -l $(LOGS)/synth.log >/dev/null
	$(PYTHON) flow/synth/units.py $(SYNTH_DIR)/units.json $(SYNTH_DIR)/units.rpt

# FLOORPLAN
$(STAMPS)/floorplan: $(NETLIST) FORCE
	@$(STAMP) $@ $(call settings,$(FLOORPLAN_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(NETLIST) $(wildcard flow/floorplan/*) $(COMMON) $(KIT_VIEWS)

$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(FLOW_DIR)/floorplan $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/floorplan_1_netlist.log flow/floorplan/netlist.tcl
	$(ODB_PY) -log $(LOGS)/floorplan_2_scan.log flow/floorplan/scan_replace.py
	$(OPENROAD) -log $(LOGS)/floorplan_3_outline.log flow/floorplan/outline.tcl
	$(ODB_PY) -log $(LOGS)/floorplan_4_macros.log flow/floorplan/macros.py
	$(OPENROAD) -log $(LOGS)/floorplan_5_pins.log flow/floorplan/pins.tcl
	$(OPENROAD) -log $(LOGS)/floorplan_6_pdn.log flow/floorplan/pdn.tcl

# PLACEMENT
# Two steps, each with its own stamp: global placement to electrical repair,
# then timing repair and the reports.
PLACE_SCRIPTS := flow/place/sram_flops.py flow/place/global.tcl flow/place/ties.py flow/place/scan_stitch.py flow/place/repair_design.tcl
REPAIR_SCRIPTS := flow/place/repair_timing.tcl flow/place/reports.tcl flow/place/picture.tcl

$(STAMPS)/place: $(FLOW_DIR)/floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/floorplan.odb $(PLACE_SCRIPTS) $(COMMON) $(SDC_FILES) $(KIT_VIEWS)

$(FLOW_DIR)/place/2_scan.odb: $(STAMPS)/place
	@mkdir -p $(FLOW_DIR)/place $(LOGS) $(REPORTS)
	$(ODB_PY) -log $(LOGS)/place_0_sram_flops.log flow/place/sram_flops.py
	$(OPENROAD) -log $(LOGS)/place_1_global.log flow/place/global.tcl
	$(ODB_PY) -log $(LOGS)/place_2_ties.log flow/place/ties.py
	$(ODB_PY) -log $(LOGS)/place_3_scan.log flow/place/scan_stitch.py

$(FLOW_DIR)/place/3_design.odb: $(FLOW_DIR)/place/2_scan.odb
	$(OPENROAD) -log $(LOGS)/place_4_design.log flow/place/repair_design.tcl

$(STAMPS)/repair: $(FLOW_DIR)/place/3_design.odb FORCE
	@$(STAMP) $@ $(call settings,$(REPAIR_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/place/3_design.odb $(REPAIR_SCRIPTS) $(COMMON) $(SDC_FILES) $(KIT_VIEWS)

$(FLOW_DIR)/place.odb: $(STAMPS)/repair
	$(OPENROAD) -log $(LOGS)/place_5_timing.log flow/place/repair_timing.tcl
	$(OPENROAD) -log $(LOGS)/place_6_reports.log flow/place/reports.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/place_7_picture.log flow/place/picture.tcl

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/place/3_design.odb
	$(ODB_PY) -log $(LOGS)/check_floorplan.log flow/check/floorplan_targets.py $(FLOW_DIR)/place/3_design.odb

# EARLY SIGN-OFF
early: $(NETLIST)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(NETLIST) --out build/signoff/early

clean-flow:
	rm -rf $(FLOW_DIR)

# CLOCK TREE
CTS_VARS := DONT_USE PLACE_PADDING SDC_FLOW RC_CORNER_SCALE CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_TRUNK_SINK_BUFFER \
  CTS_GATE_TRIM_BUFFER CTS_GATE_TRIM_STAGE CTS_GATE_TOLERANCE CTS_GATE_RADIUS CTS_GATE_PASSES \
  SETUP_MARGIN SETUP_REPAIR_TNS HOLD_MARGIN
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_DIAMETER
export CTS_BUF_DISTANCE CTS_TRUNK_SINK_BUFFER
export CTS_GATE_TRIM_BUFFER CTS_GATE_TRIM_STAGE CTS_GATE_TOLERANCE CTS_GATE_RADIUS CTS_GATE_PASSES

.PHONY: cts
cts: $(FLOW_DIR)/cts.odb

$(STAMPS)/cts: $(FLOW_DIR)/place.odb FORCE
	@$(STAMP) $@ $(call settings,$(CTS_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/place.odb $(wildcard flow/cts/*) $(COMMON) $(SDC_FILES) $(KIT_VIEWS)

$(FLOW_DIR)/cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts/cts.tcl

# ROUTING
GRT_VARS := DONT_USE PLACE_PADDING SDC_FLOW RC_CORNER_SCALE MACRO_HALO ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS GRT_ANTENNA_ITERATIONS GRT_SLEW_MARGIN GRT_CAP_MARGIN \
  SETUP_MARGIN SETUP_REPAIR_TNS HOLD_MARGIN
DRT_VARS := DONT_USE SDC_FLOW RC_CORNER_SCALE ANTENNA_CELL ANTENNA_MARGIN FILL_CELLS GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  DRT_END_ITER DRT_REPAIR_ROUNDS
export ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS GRT_ADJUSTMENTS
export GRT_CONGESTION_ITERATIONS GRT_ANTENNA_ITERATIONS GRT_SLEW_MARGIN GRT_CAP_MARGIN FILL_CELLS
export DRT_END_ITER DRT_REPAIR_ROUNDS

.PHONY: grt route
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb

$(STAMPS)/grt: $(FLOW_DIR)/cts.odb FORCE
	@$(STAMP) $@ $(call settings,$(GRT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/cts.odb flow/route/global.tcl flow/route/sram_antennas.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS)

$(FLOW_DIR)/grt.odb: $(STAMPS)/grt
	$(OPENROAD) -log $(LOGS)/grt.log flow/route/global.tcl

$(STAMPS)/route: $(FLOW_DIR)/grt.odb FORCE
	@$(STAMP) $@ $(call settings,$(DRT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/grt.odb flow/route/detail.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS)

$(FLOW_DIR)/route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(LOGS)/route.log flow/route/detail.tcl

# REPAIR ON THE ROUTED DATABASE
ECO_VARS := DONT_USE SDC_FLOW ECO_REROUTE ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
  EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE FILL_CELLS ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  DRT_END_ITER DRT_REPAIR_ROUNDS
export ECO_REROUTE ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE

.PHONY: eco
eco: $(FLOW_DIR)/eco.odb

$(STAMPS)/eco: $(FLOW_DIR)/route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ECO_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/route.odb flow/route/eco.tcl flow/route/eco_nets.tcl flow/route/eco_route.tcl flow/route/extract.tcl flow/route/extract_db.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS) $(EXTRACT_RULES)

$(FLOW_DIR)/eco.odb: $(STAMPS)/eco
	$(OPENROAD) -log $(LOGS)/eco.log flow/route/eco.tcl

# USEFUL SKEW ON THE ROUTED DATABASE
SKEW_VARS := DONT_USE SDC_FLOW SKEW_SETUP_TARGET SKEW_HOLD_RESERVE SKEW_BUFFER SKEW_MAX_DEPTH ECO_REROUTE \
  EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE FILL_CELLS ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  DRT_END_ITER DRT_REPAIR_ROUNDS
export SKEW_SETUP_TARGET SKEW_HOLD_RESERVE SKEW_BUFFER SKEW_MAX_DEPTH

.PHONY: skew
skew: $(FLOW_DIR)/skew.odb

$(STAMPS)/skew: $(FLOW_DIR)/eco.odb FORCE
	@$(STAMP) $@ $(call settings,$(SKEW_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_after.spef flow/route/skew.tcl flow/route/eco_nets.tcl flow/route/eco_route.tcl \
	  flow/route/extract.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS) $(EXTRACT_RULES)

$(FLOW_DIR)/skew.odb: $(STAMPS)/skew
	$(OPENROAD) -log $(LOGS)/skew.log flow/route/skew.tcl

# SRAM OUTPUT LOADS ON THE ROUTED DATABASE
LOADS_VARS := DONT_USE SDC_FLOW MACRO_OUTPUT_CAP ECO_CAP_MARGIN LOADS_BUFFER MACRO_HALO ECO_REROUTE \
  EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE FILL_CELLS ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  DRT_END_ITER DRT_REPAIR_ROUNDS
export MACRO_OUTPUT_CAP LOADS_BUFFER

.PHONY: loads
loads: $(FLOW_DIR)/loads.odb

$(STAMPS)/loads: $(FLOW_DIR)/skew.odb FORCE
	@$(STAMP) $@ $(call settings,$(LOADS_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/skew.odb $(FLOW_DIR)/skew_after.spef flow/route/loads.tcl flow/route/eco_nets.tcl flow/route/eco_route.tcl \
	  flow/route/extract.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS) $(EXTRACT_RULES)

$(FLOW_DIR)/loads.odb: $(STAMPS)/loads
	$(OPENROAD) -log $(LOGS)/loads.log flow/route/loads.tcl

# FINAL AND GDS
# The whole chain from a clean checkout is 'make final gds measure'.
# final.odb comes with final.def, final.v, final_pwr.v, final.sdc and
# final.spef.
# FINAL_SOURCE is the routed database that the final stage starts from:
# the flight revision names its ECO's.
FINAL_SOURCE ?= $(FLOW_DIR)/loads.odb
FINAL_VARS := SDC_FLOW FILL_CELLS EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE
export FINAL_SOURCE
GDS_VARS   := DESIGN GDS_ALLOW_EMPTY
export SC_GDS MACRO_GDS KLAYOUT_LYT LAYER_MAP GDS_ALLOW_EMPTY

.PHONY: final gds
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(STAMPS)/final: $(FINAL_SOURCE) FORCE
	@$(STAMP) $@ $(call settings,$(FINAL_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FINAL_SOURCE) flow/final/final.tcl flow/route/extract.tcl $(COMMON) $(SDC_FILES) $(KIT_VIEWS) $(EXTRACT_RULES)

$(FLOW_DIR)/final.odb: $(STAMPS)/final
	$(OPENROAD) -log $(LOGS)/final.log flow/final/final.tcl

$(STAMPS)/gds: $(FLOW_DIR)/final.odb FORCE
	@$(STAMP) $@ $(call settings,$(GDS_VARS)) "KLAYOUT=$$($(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)')" \
	  -- $(FLOW_DIR)/final.def flow/final/gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SC_GDS) $(MACRO_GDS) \
	  $(KLAYOUT_LYT) $(LAYER_MAP)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds
	$(KLAYOUT_PYTHON) flow/final/gds.py 2>&1 | tee $(LOGS)/gds.log

# HAND-OFF VIEWS
# In $(FLOW_DIR)/views, each named $(DESIGN).*:
# - the final database, DEF and GDS: hard links to the final stage's files
#   (copies where a link can't be made);
# - the logical netlist without physical cells (.v), and the physical
#   netlist with fillers, antenna diodes and supply connections (_phys.v);
# - SPEF at max RC (_max_rc, slow), min RC (_min_rc, fast) and nominal RC
#   (_nom_rc, typical);
# - each mode's SDC written out self-contained (_func.sdc, _shift.sdc): no
#   file sourced and no path of the build machine, which the recipe checks;
# - the abstract LEF, and a Liberty timing model at each corner
#   (_slow_1p08V_125C, _fast_1p32V_m40C, and _typ_1p20V_25C where the kit
#   has the standard cells' and every SRAM's typical Liberty), each corner in
#   an OpenROAD session of its own.
# The modes' SDC sit beside the revision's flow constraints (SDC_FLOW):
# flow/sdc/ for the base, eco/flight/ for the flight revision.
LIB_TYP        := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_TYP MACRO_LIBS_TYP
ifeq ($(words $(wildcard $(LIB_TYP) $(MACRO_LIBS_TYP))),$(words $(LIB_TYP) $(MACRO_LIBS_TYP)))
VIEW_CORNERS := fast typ slow
else
VIEW_CORNERS := fast slow
endif
VIEW_NAME_slow := slow_1p08V_125C
VIEW_NAME_fast := fast_1p32V_m40C
VIEW_NAME_typ  := typ_1p20V_25C
VIEW_MODES     := func shift
VIEW_SDC_DIR   := $(dir $(SDC_FLOW))
VIEWS          := $(FLOW_DIR)/views/$(DESIGN)
VIEW_SCRIPTS   := $(wildcard flow/final/views*) flow/common/views.tcl flow/route/extract.tcl
# A '/' that opens a word is a path of this machine; a .tcl or .sdc name, or
# 'source', a file that the SDC would need beside it.
VIEW_SDC_FOREIGN := (^|[^][[:alnum:]_.$$])/[[:alpha:]]|\.(tcl|sdc)([^[:alnum:]_]|$$)|(^|[^[:alnum:]_])source([^[:alnum:]_]|$$)

.PHONY: views
views: $(VIEWS).lef

$(STAMPS)/views: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds FORCE
	@$(STAMP) $@ "VIEW_CORNERS=$(VIEW_CORNERS)" "VIEW_MODES=$(VIEW_MODES)" "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.spef \
	  $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef $(VIEW_SCRIPTS) $(SDC_FILES) \
	  $(wildcard $(VIEW_SDC_DIR)*.sdc) $(KIT_VIEWS) $(if $(filter typ,$(VIEW_CORNERS)),$(LIB_TYP) $(MACRO_LIBS_TYP))

# The LEF comes last, so that a recipe cut short leaves it older than the
# stamp and the next make starts again.
$(VIEWS).lef: $(STAMPS)/views
	rm -rf $(FLOW_DIR)/views
	@mkdir -p $(FLOW_DIR)/views
	for kind in odb def gds; do \
	  ln -f $(FLOW_DIR)/final.$$kind $(VIEWS).$$kind 2>/dev/null || cp $(FLOW_DIR)/final.$$kind $(VIEWS).$$kind; \
	done
	for rc in max_rc:final_slow min_rc:final_fast nom_rc:final; do \
	  ln -f $(FLOW_DIR)/$${rc#*:}.spef $(VIEWS)_$${rc%:*}.spef 2>/dev/null || cp $(FLOW_DIR)/$${rc#*:}.spef $(VIEWS)_$${rc%:*}.spef; \
	done
	$(OPENROAD) -log $(LOGS)/views_netlist.log flow/final/views_netlist.tcl
	for mode in $(VIEW_MODES); do \
	  test -f $(VIEW_SDC_DIR)$$mode.sdc || { echo "views: no $(VIEW_SDC_DIR)$$mode.sdc"; exit 1; }; \
	  VIEW_MODE=$$mode VIEW_MODE_SDC=$(VIEW_SDC_DIR)$$mode.sdc $(OPENROAD) -log $(LOGS)/views_sdc_$$mode.log flow/final/views_sdc.tcl; \
	done
	@if grep -nE '$(VIEW_SDC_FOREIGN)' $(foreach m,$(VIEW_MODES),$(VIEWS)_$(m).sdc); then \
	  echo "views: the SDC above still names a file or a path of this machine"; exit 1; \
	else echo "views: $(foreach m,$(VIEW_MODES),$(DESIGN)_$(m).sdc) name no file and no path"; fi
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/final/views.tcl; \
	done

# COMMITTED VIEWS
# views/base/ and views/flight/ at the repository's root hold each
# revision's small text views: LEF, Liberty and SDC. Their files are
# generated by 'make views-commit' (base) and 'make flight-views-commit'
# (flight), which copy them from the build; each sign-off configuration's
# [[rebuilt]] entries hold them equal to the views just built.
VIEWS_REV ?= base
.PHONY: views-commit flight-views-commit
views-commit: $(VIEWS).lef
	rm -rf views/$(VIEWS_REV)
	@mkdir -p views/$(VIEWS_REV)
	cp $(VIEWS).lef $(VIEWS)_*.lib $(foreach m,$(VIEW_MODES),$(VIEWS)_$(m).sdc) views/$(VIEWS_REV)/

flight-views-commit: flight-gds
	$(FLIGHT_MAKE) views-commit VIEWS_REV=flight

# HAND-OFF TABLES
# doc/handoff_tables.rst holds the figure tables of the hand-off note: pins
# and budgets, clock insertion, scan chains, size by unit, sign-off figures,
# flight changes and the deliverables' sha256. flow/report/handoff_tables.py
# writes it from a finished build of both revisions, their sign-off reports
# (build/signoff), the committed views and the committed constraints; it
# builds nothing, so the build and both sign-offs must have run. HANDOFF_RUN
# names the run in the file's header and must be given; HANDOFF_SIGNOFF names
# another sign-off folder.
HANDOFF_RUN ?=
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_ARGS = --flow $(FLOW_DIR) --flight $(FLIGHT_DIR) --signoff $(HANDOFF_SIGNOFF) --views views \
  --sdc flow/sdc --flight-sdc $(dir $(FLIGHT_SDC)) --modes "$(VIEW_MODES)" --design $(DESIGN)
.PHONY: handoff-tables handoff-tables-broken
handoff-tables:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff-tables: name the run, HANDOFF_RUN=NAME"; exit 1; }
	$(PYTHON) flow/report/handoff_tables.py $(HANDOFF_ARGS) --run $(HANDOFF_RUN) --out doc/handoff_tables.rst

# handoff-tables-broken passes only when the generator stops, with the
# message that names the break and without writing its output, on each copy
# of its inputs with one thing broken (flow/report/handoff_break.py, copies
# in $(HANDOFF_BROKEN)): a report.json without its power section, the
# constraints without one port's budget, a Liberty model without one clock's
# latest insertion, a scan chain list one flop short.
HANDOFF_BROKEN := build/handoff_broken
# $(call handoff_fails,CASE,OVERRIDE,MESSAGE)
define handoff_fails
	$(PYTHON) flow/report/handoff_break.py $(1) --out $(HANDOFF_BROKEN)/$(1) --design $(DESIGN) \
	  --signoff $(HANDOFF_SIGNOFF) --sdc flow/sdc --views views --flow $(FLOW_DIR)
	@if $(PYTHON) flow/report/handoff_tables.py $(HANDOFF_ARGS) $(2) $(HANDOFF_BROKEN)/$(1) --run broken \
	  --out $(HANDOFF_BROKEN)/$(1).rst 2> $(HANDOFF_BROKEN)/$(1).log; then \
	  echo "handoff-tables-broken: the generator passed on $(1)"; exit 1; fi
	@test ! -e $(HANDOFF_BROKEN)/$(1).rst || { echo "handoff-tables-broken: $(1) left an output"; exit 1; }
	@grep -F "$(3)" $(HANDOFF_BROKEN)/$(1).log || { echo "handoff-tables-broken: $(1) stopped on another message:"; \
	  cat $(HANDOFF_BROKEN)/$(1).log; exit 1; }
endef
handoff-tables-broken:
	@mkdir -p $(HANDOFF_BROKEN)
	$(PYTHON) -m pytest -q flow/report
	$(call handoff_fails,nopower,--signoff,checks has no 'power')
	$(call handoff_fails,nobudget,--sdc,port cmd_ready has neither a set_output_delay)
	$(call handoff_fails,noinsertion,--views,lacks the max clock tree path)
	$(call handoff_fails,shortchain,--flow,its header says)
	@echo "handoff-tables-broken: the generator stopped on each of the 4 broken copies"

# rebuilt-broken passes only when sign-off's rebuilt check fails on a copy
# of the committed base views with one line changed: one setup value of the
# slow model moved by 0.1 ns.
REBUILT_BROKEN := build/signoff/rebuilt_broken
.PHONY: rebuilt-broken
rebuilt-broken: $(VIEWS).lef
	rm -rf $(REBUILT_BROKEN)
	@mkdir -p $(REBUILT_BROKEN)/views
	cp views/base/* $(REBUILT_BROKEN)/views/
	$(PYTHON) flow/check/model_break.py --model views/base/$(DESIGN)_$(VIEW_NAME_slow).lib --pin '$(MODEL_BROKEN_PIN)' \
	  --timing-type setup_rising --table rise_constraint --shift 0.1 --out $(REBUILT_BROKEN)/views/$(DESIGN)_$(VIEW_NAME_slow).lib
	test "$$(diff views/base/$(DESIGN)_$(VIEW_NAME_slow).lib $(REBUILT_BROKEN)/views/$(DESIGN)_$(VIEW_NAME_slow).lib | grep -c '^>')" = 1
	sed 's#"views/base/#"$(REBUILT_BROKEN)/views/#' signoff/$(DESIGN).toml > $(REBUILT_BROKEN)/$(DESIGN).toml
	test "$$(grep -c '"$(REBUILT_BROKEN)/views/' $(REBUILT_BROKEN)/$(DESIGN).toml)" = 3
	if signoff run $(REBUILT_BROKEN)/$(DESIGN).toml --only rebuilt -D flow=$(FLOW_DIR) --out $(REBUILT_BROKEN)/signoff \
	  > $(REBUILT_BROKEN)/signoff.log 2>&1; then \
	  cat $(REBUILT_BROKEN)/signoff.log; echo "rebuilt-broken: the rebuilt check passed on the changed copy"; exit 1; \
	fi
	grep -E 'rebuilt|SIGNOFF' $(REBUILT_BROKEN)/signoff.log
	grep -q '^FAIL  rebuilt .* 5 of 6 items passed' $(REBUILT_BROKEN)/signoff.log
	grep -F 'fail $(REBUILT_BROKEN)/views/$(DESIGN)_$(VIEW_NAME_slow).lib:' $(REBUILT_BROKEN)/signoff.log \
	  | grep -qF '$(MODEL_BROKEN_PIN)'
	@echo "rebuilt-broken: the rebuilt check fails on the changed line alone, as planted"

# MODEL CHECK
# Each corner's Liberty model against the flat timing of the final database
# at that corner, with the corner's SPEF and the func mode's SDC:
# flow/check/model_flat.tcl measures, in an OpenROAD session a corner, and
# flow/check/model_check.py compares; reports in $(MODEL_DIR).
# model-check-broken passes only when the check fails on a copy of the slow
# model with one input's setup moved by 10 ps, and on that arc alone.
# flight-model-check does both on the flight revision, with its func SDC.
MODEL_DIR := $(REPORTS)/model_check
MODEL_SDC := $(VIEW_SDC_DIR)func.sdc
MODEL_BROKEN_PIN := cmd_data[5]
.PHONY: model-check model-check-broken flight-model-check

$(MODEL_DIR)/flat_%.txt: $(VIEWS).lef flow/check/model_flat.tcl flow/final/views_corner.tcl $(MODEL_SDC) $(SDC_FILES)
	@mkdir -p $(MODEL_DIR)
	VIEW_CORNER=$* MODEL_SDC=$(MODEL_SDC) MODEL_FLAT=$@ $(OPENROAD) -log $(LOGS)/model_flat_$*.log flow/check/model_flat.tcl

model-check: $(foreach c,$(VIEW_CORNERS),$(MODEL_DIR)/flat_$(c).txt)
	@status=0; $(foreach c,$(VIEW_CORNERS),$(PYTHON) flow/check/model_check.py --model $(VIEWS)_$(VIEW_NAME_$(c)).lib \
	  --flat $(MODEL_DIR)/flat_$(c).txt --report $(MODEL_DIR)/check_$(c).rpt | tail -8 || status=1;) exit $$status

model-check-broken: $(MODEL_DIR)/flat_slow.txt
	@mkdir -p $(MODEL_DIR)/broken
	$(PYTHON) flow/check/model_break.py --model $(VIEWS)_$(VIEW_NAME_slow).lib --pin '$(MODEL_BROKEN_PIN)' \
	  --timing-type setup_rising --shift 0.010 --out $(MODEL_DIR)/broken/$(DESIGN)_$(VIEW_NAME_slow).lib
	$(PYTHON) flow/check/model_check.py --model $(MODEL_DIR)/broken/$(DESIGN)_$(VIEW_NAME_slow).lib \
	  --flat $(MODEL_DIR)/flat_slow.txt --report $(MODEL_DIR)/check_broken.rpt \
	  --expect-fail 'setup $(MODEL_BROKEN_PIN)' | tail -10

flight-model-check: flight-gds
	$(FLIGHT_MAKE) model-check model-check-broken

# MEASUREMENTS
# Utilisation, clock insertion and skew at each corner, each clock tree's
# buffers, slowest clock-pin edge and share of the block's power at each
# corner, setup and hold slack, the hold-slack histogram, transitions, the
# density in 40 x 20 um windows with its map, and the SRAM pins' tracks and
# flop distances of one stage's database, each corner in a session of its
# own: MEASURE_STAGE=cts, grt or final.
# measure-clock-tree-broken passes only when the clock tree measurement
# fails on the placed database, which has no tree.
export MEASURE_STAGE
MEASURE := $(OPENROAD) -log $(LOGS)/measure_$(MEASURE_STAGE)

.PHONY: measure measure-clock-tree-broken
measure: $(FLOW_DIR)/$(MEASURE_STAGE).odb
	$(MEASURE)_utilisation.log flow/measure/utilisation.tcl
	MEASURE_CORNER=slow $(MEASURE)_clocks_slow.log flow/measure/clocks.tcl
	MEASURE_CORNER=fast $(MEASURE)_clocks_fast.log flow/measure/clocks.tcl
	MEASURE_CORNER=slow $(MEASURE)_clock_tree_slow.log flow/measure/clock_tree.tcl
	MEASURE_CORNER=fast $(MEASURE)_clock_tree_fast.log flow/measure/clock_tree.tcl
	MEASURE_CORNER=slow $(MEASURE)_setup_slow.log flow/measure/timing.tcl
	MEASURE_CORNER=fast $(MEASURE)_hold_fast.log flow/measure/timing.tcl
	MEASURE_CORNER=fast $(MEASURE)_hold_histogram.log flow/measure/hold.tcl
	MEASURE_CORNER=slow $(MEASURE)_transition.log flow/measure/transition.tcl
	$(ODB_PY) -log $(LOGS)/measure_$(MEASURE_STAGE)_density.log flow/measure/density.py $(FLOW_DIR)/$(MEASURE_STAGE).odb \
	  $(REPORTS)/measure_$(MEASURE_STAGE)_density.rpt $(REPORTS)/measure_$(MEASURE_STAGE)_density.png
	$(ODB_PY) -log $(LOGS)/measure_$(MEASURE_STAGE)_sram_pins.log flow/measure/sram_pins.py $(FLOW_DIR)/$(MEASURE_STAGE).odb \
	  $(REPORTS)/measure_$(MEASURE_STAGE)_sram_pins.rpt

BROKEN_TREE := $(FLOW_DIR)/broken_tree
measure-clock-tree-broken: $(FLOW_DIR)/place.odb
	@rm -rf $(BROKEN_TREE) && mkdir -p $(BROKEN_TREE)/reports $(BROKEN_TREE)/logs
	@ln -s $(abspath $(FLOW_DIR)/place.odb) $(BROKEN_TREE)/cts.odb
	@if FLOW_DIR=$(BROKEN_TREE) MEASURE_STAGE=cts MEASURE_CORNER=slow \
	    $(OPENROAD) -log $(BROKEN_TREE)/logs/clock_tree.log flow/measure/clock_tree.tcl > $(BROKEN_TREE)/logs/clock_tree.out 2>&1; then \
	  echo "measure-clock-tree-broken: FAIL, a clock tree was measured on a database without one"; exit 1; \
	else \
	  grep -q "no tree built" $(BROKEN_TREE)/logs/clock_tree.out \
	    || { echo "measure-clock-tree-broken: FAIL, the measurement stopped for another reason"; exit 1; }; \
	  echo "measure-clock-tree-broken: PASS, the measurement fails without a tree"; \
	fi

# CONGESTION AT GLOBAL ROUTE
# The global router's demand against its capacity per gcell and layer on the
# global-route stage's database, routed again in a session of its own with
# the stage's settings: a report and a map of the core. The measurement fails
# unless its per-gcell sums equal the router's own table and its total
# overflow the stage's overflow report. measure-congestion-broken passes only
# when the measurement fails on each bad input: the clock-tree database,
# which has no routing guides; an overflow report without its table's Total
# row; and one that states an overflow of 7.
CONGESTION_LABEL ?= $(FLOW_DIR)/grt.odb

.PHONY: measure-congestion measure-congestion-broken
measure-congestion: $(FLOW_DIR)/grt.odb
	$(ODB_PY) -log $(LOGS)/measure_grt_congestion.log flow/measure/congestion.py $(FLOW_DIR)/grt.odb \
	  $(REPORTS)/overflow_grt.rpt $(REPORTS)/measure_grt_congestion.rpt $(REPORTS)/measure_grt_congestion.png \
	  "$(CONGESTION_LABEL)"

BROKEN_CONGESTION := $(FLOW_DIR)/broken_congestion
broken_congestion = \
	if $(ODB_PY) -log $(BROKEN_CONGESTION)/$(1).log flow/measure/congestion.py $(2) $(3) \
	    $(BROKEN_CONGESTION)/$(1).rpt $(BROKEN_CONGESTION)/$(1).png > $(BROKEN_CONGESTION)/$(1).out 2>&1; then \
	  echo "measure-congestion-broken: FAIL, $(1): congestion was measured on a bad input"; exit 1; \
	fi; \
	grep -q "$(4)" $(BROKEN_CONGESTION)/$(1).out \
	  || { echo "measure-congestion-broken: FAIL, $(1): the measurement stopped for another reason"; exit 1; }; \
	echo "measure-congestion-broken: PASS, $(1): the measurement fails ($(4))"
measure-congestion-broken: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/grt.odb
	@rm -rf $(BROKEN_CONGESTION) && mkdir -p $(BROKEN_CONGESTION)
	@grep -v '^Total' $(REPORTS)/overflow_grt.rpt > $(BROKEN_CONGESTION)/no_total.rpt
	@sed -e 's/^Global route overflow: [0-9]*/Global route overflow: 7/' \
	  -e 's|^\(Total .*/ *\)[0-9][0-9]*$$|\17|' $(REPORTS)/overflow_grt.rpt > $(BROKEN_CONGESTION)/overflow_7.rpt
	@$(call broken_congestion,no_guides,$(FLOW_DIR)/cts.odb,$(REPORTS)/overflow_grt.rpt,is not a global-routed database)
	@$(call broken_congestion,no_total,$(FLOW_DIR)/grt.odb,$(BROKEN_CONGESTION)/no_total.rpt,lacks its table's Total row)
	@$(call broken_congestion,overflow_7,$(FLOW_DIR)/grt.odb,$(BROKEN_CONGESTION)/overflow_7.rpt,disagrees with the stage's overflow report)

# GATE-LEVEL CHECKS
# Icarus, four-state, on a gate-level netlist with the kit's cell and SRAM
# models. GATE_NETLIST is a Verilog netlist or a database (.odb), which is
# written to Verilog in the gate folder first; NETLIST already names the
# synthesis netlist. SCAN_LIST is the stitch list: each chain's flops in
# shift order. The checks take the netlist as it is and start no flow
# stage; a missing netlist or stitch list fails.
# flush: every chain shifts a marker and a 0011 pattern end to end.
# xcheck: control outputs are known after reset, with idle inputs.
# flush-broken, xcheck-broken: pass only when the check fails on a broken
# copy (a cut chain, two swapped flops, a floating reset, no reset).
GATE_DIR     := $(FLOW_DIR)/gate
GATE_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_LIST    ?= $(FLOW_DIR)/place/scan_chains.txt
GATE_BREAK   := $(PYTHON) flow/check/netlist_break.py

.PHONY: gate-checks flush flush-broken flush-cut flush-swap xcheck xcheck-broken xcheck-float xcheck-noreset
gate-checks: flush xcheck flush-broken xcheck-broken
flush-broken: flush-cut flush-swap
xcheck-broken: xcheck-float xcheck-noreset

flush:
	@mkdir -p $(GATE_DIR)
	$(PYTHON) flow/check/scan_flush.py --netlist $(GATE_NETLIST) --chains $(SCAN_LIST) \
	  --out $(GATE_DIR)/flush | tee $(GATE_DIR)/flush.rpt

flush-cut:
	@mkdir -p $(GATE_DIR)/broken
	$(GATE_BREAK) cut --netlist $(GATE_NETLIST) --chains $(SCAN_LIST) --chain 3 --out $(GATE_DIR)/broken/cut.v
	$(PYTHON) flow/check/scan_flush.py --netlist $(GATE_DIR)/broken/cut.v --chains $(SCAN_LIST) \
	  --out $(GATE_DIR)/flush_cut --expect-fail 3 | tee $(GATE_DIR)/flush_cut.rpt

flush-swap:
	@mkdir -p $(GATE_DIR)/broken
	$(GATE_BREAK) swap --netlist $(GATE_NETLIST) --chains $(SCAN_LIST) --chain 5 --out $(GATE_DIR)/broken/swap.v
	$(PYTHON) flow/check/scan_flush.py --netlist $(GATE_DIR)/broken/swap.v --chains $(SCAN_LIST) \
	  --out $(GATE_DIR)/flush_swap --expect-fail 5 | tee $(GATE_DIR)/flush_swap.rpt

xcheck:
	@mkdir -p $(GATE_DIR)
	$(PYTHON) flow/check/xcheck.py --netlist $(GATE_NETLIST) --out $(GATE_DIR)/xcheck | tee $(GATE_DIR)/xcheck.rpt

xcheck-float:
	@mkdir -p $(GATE_DIR)/broken
	$(GATE_BREAK) float-reset --netlist $(GATE_NETLIST) --port cmd_ready --out $(GATE_DIR)/broken/float_reset.v
	$(PYTHON) flow/check/xcheck.py --netlist $(GATE_DIR)/broken/float_reset.v --out $(GATE_DIR)/xcheck_float \
	  --expect-fail cmd_ready | tee $(GATE_DIR)/xcheck_float.rpt

xcheck-noreset:
	@mkdir -p $(GATE_DIR)
	$(PYTHON) flow/check/xcheck.py --netlist $(GATE_NETLIST) --out $(GATE_DIR)/xcheck_noreset \
	  --plusarg +no_reset --expect-fail cpl_ready | tee $(GATE_DIR)/xcheck_noreset.rpt

# UPSET BENCH
# The next-pointer upset bench (tests/upset) is an extra bench of sign-off's
# coverage and mutants checks; it binds into the SRAM models, so it stays
# out of design.json. upset runs it on the RTL. upset-broken passes only
# when it fails on a copy of the RTL in which copy 1 of the next-pointer
# word always passes its parity check.
UPSET_DIR    := build/upset
UPSET_FILES  := tests/upset/batroun_dau_upset_tb.sv tests/upset/dau_np_upset_port.sv
UPSET_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(foreach m,$(MACROS),$(firstword $(wildcard $(PLATFORM)/verilog/$(m).v $(SRAM_DIR)/verilog/$(m).v))) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UPSET_FLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
                -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
                --top-module batroun_dau_upset_tb -Itb -Itests/upset -o bench -j $(THREADS)
UPSET_RUN    := +verilator+seed+1 +test=upset +period_ns=7.5
UPSET_BROKEN := $(UPSET_DIR)/broken/rtl

.PHONY: upset upset-broken
upset:
	@mkdir -p $(UPSET_DIR)/rtl
	verilator $(UPSET_FLAGS) --Mdir $(UPSET_DIR)/rtl/obj $(RTL_FILES) $(UPSET_MODELS) $(UPSET_FILES) \
	  > $(UPSET_DIR)/rtl/build.log
	$(UPSET_DIR)/rtl/obj/bench $(UPSET_RUN) | tee $(UPSET_DIR)/rtl/run.log
	test "$$(grep -v '^- ' $(UPSET_DIR)/rtl/run.log | tail -n 1)" = "BENCH PASS"

upset-broken:
	@rm -rf $(UPSET_BROKEN) && mkdir -p $(UPSET_BROKEN)
	cp $(RTL_FILES) $(UPSET_BROKEN)/
	sed -i "s/assign copy1_ok = .*;/assign copy1_ok = 1'b1;/" $(UPSET_BROKEN)/dau_refill.sv
	grep -qF "assign copy1_ok = 1'b1;" $(UPSET_BROKEN)/dau_refill.sv
	verilator $(UPSET_FLAGS) --Mdir $(UPSET_DIR)/broken/obj $(patsubst rtl/%,$(UPSET_BROKEN)/%,$(RTL_FILES)) \
	  $(UPSET_MODELS) $(UPSET_FILES) > $(UPSET_DIR)/broken/build.log
	$(UPSET_DIR)/broken/obj/bench $(UPSET_RUN) +keep_going > $(UPSET_DIR)/broken/run.log 2>&1 || true
	grep "BENCH FAIL" $(UPSET_DIR)/broken/run.log
	grep -qF "ERR_NP reads 00000001, expected 00000002" $(UPSET_DIR)/broken/run.log
	grep -qF "FATAL_LO reads 00000000, expected 00002000" $(UPSET_DIR)/broken/run.log
	! grep -qx "BENCH PASS" $(UPSET_DIR)/broken/run.log

# REFILL ORDER, BROKEN COPY
# The main bench's held-command check and the late_refill run fail on a copy
# of the RTL whose refill choice ignores the batches of list heads and always
# serves the highest wanting die (a late command on die 0 then waits for a
# whole stream of commands that meet their target on other dies).
REFILL_DIR    := build/refill
REFILL_BROKEN := $(REFILL_DIR)/broken/rtl
REFILL_FLAGS  := $(subst --top-module batroun_dau_upset_tb -Itb -Itests/upset,--top-module batroun_dau_tb -Itb,$(UPSET_FLAGS))

.PHONY: refill-broken
refill-broken:
	@rm -rf $(REFILL_DIR)/broken && mkdir -p $(REFILL_BROKEN)
	cp $(RTL_FILES) $(REFILL_BROKEN)/
	sed -i "s/assign grant = first \& want;/assign grant = {<<{first_set({<<{want}})}};/" $(REFILL_BROKEN)/dau_refill.sv
	grep -qF "assign grant = {<<{first_set({<<{want}})}};" $(REFILL_BROKEN)/dau_refill.sv
	verilator $(REFILL_FLAGS) --Mdir $(REFILL_DIR)/broken/obj $(patsubst rtl/%,$(REFILL_BROKEN)/%,$(RTL_FILES)) \
	  $(UPSET_MODELS) tb/batroun_dau_tb.sv > $(REFILL_DIR)/broken/build.log
	$(REFILL_DIR)/broken/obj/bench +verilator+seed+1 +test=late_refill +period_ns=7.5 +keep_going \
	  > $(REFILL_DIR)/broken/run.log 2>&1 || true
	grep -q "late command held: die 0" $(REFILL_DIR)/broken/run.log
	grep -q "late refill 0: H2 admitted" $(REFILL_DIR)/broken/run.log
	grep "BENCH FAIL [0-9]* checks failed" $(REFILL_DIR)/broken/run.log
	! grep -qx "BENCH PASS" $(REFILL_DIR)/broken/run.log

# SIGN-OFF
# From a clean checkout: the flow to GDS, the measurements of the final
# database, the gate-level checks on its netlist, and the sign-off command
# over the whole design. RECORD=--record renews runs/signoff.csv.
RECORD ?=

# base-signoff does this for the base revision alone; signoff goes on to
# the flight revision (flight-signoff, below).
.PHONY: signoff base-signoff
signoff: base-signoff
	$(MAKE) flight-signoff

base-signoff: $(FLOW_DIR)/final.gds views
	$(MAKE) measure MEASURE_STAGE=final
	$(MAKE) gate-checks
	$(MAKE) model-check model-check-broken
	signoff run signoff/$(DESIGN).toml -j $(THREADS) -D flow=$(FLOW_DIR) $(RECORD) --out build/signoff/$(DESIGN)

# ROUTED PICTURE
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/picture_final.log flow/final/picture.tcl

# FLIGHT REVISION
# The flight ECO on the base's final database, in a build folder of its
# own: the ECO's passes, then the final stage, GDS, measurements and gate-level
# checks there with the flight constraints, and the flight sign-off.
FLIGHT_DIR ?= $(FLOW_DIR)/flight
FLIGHT_SDC := eco/flight/flow.sdc
FLIGHT_VARS := DONT_USE FLIGHT_SLEW_MARGIN FLIGHT_CAP_MARGIN FLIGHT_SETUP_MARGIN FLIGHT_HOLD_MARGIN FLIGHT_MAX_MOVE FLIGHT_UNDO_RADIUS \
  FLIGHT_UNDO_ROUNDS FLIGHT_FORCE_BUFFER ECO_REROUTE \
  EXTRACT_RULES CUT_OHMS RC_CORNER_SCALE FILL_CELLS ANTENNA_CELL ANTENNA_MARGIN GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  DRT_END_ITER DRT_REPAIR_ROUNDS
export FLIGHT_SLEW_MARGIN FLIGHT_CAP_MARGIN FLIGHT_SETUP_MARGIN FLIGHT_HOLD_MARGIN FLIGHT_MAX_MOVE FLIGHT_UNDO_RADIUS FLIGHT_UNDO_ROUNDS
export FLIGHT_FORCE_BUFFER
FLIGHT_MAKE := $(MAKE) FLOW_DIR=$(FLIGHT_DIR) FINAL_SOURCE=$(FLIGHT_DIR)/flight4.odb SDC_FLOW=$(FLIGHT_SDC)
FLIGHT_INPUTS := $(wildcard eco/flight/*) flow/route/eco_nets.tcl flow/route/eco_route.tcl flow/route/extract.tcl \
  $(COMMON) $(SDC_FILES) $(KIT_VIEWS) $(EXTRACT_RULES)
FLIGHT_ECO = FLOW_DIR=$(FLIGHT_DIR) FLIGHT_BASE=$(FLOW_DIR) SDC_FLOW=$(FLIGHT_SDC) FLIGHT_PASS=$(1) \
  FLIGHT_FROM=$(2) FLIGHT_TO=$(FLIGHT_DIR)/flight$(1) FLIGHT_SLEW_MARGIN=$(word $(1),$(FLIGHT_SLEW_MARGIN)) \
  $(OPENROAD) -log $(FLIGHT_DIR)/logs/flight$(1).log eco/flight/eco.tcl

# Four passes: each later one repairs what the reroute before it left, on
# that pass's extraction. In run r15_cts the third pass's reroute left one
# net at 0.628 ns against 0.6 ns (its estimate crossed a macro that the
# route goes round); a fourth pass buffered it and left none.
.PHONY: flight flight-gds flight-signoff
flight: $(FLIGHT_DIR)/flight4.odb

$(FLIGHT_DIR)/stamps/flight1: $(FLOW_DIR)/final.odb FORCE
	@mkdir -p $(FLIGHT_DIR)/stamps $(FLIGHT_DIR)/logs $(FLIGHT_DIR)/reports
	@$(STAMP) $@ $(call settings,$(FLIGHT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef $(FLIGHT_INPUTS)

$(FLIGHT_DIR)/flight1.odb: $(FLIGHT_DIR)/stamps/flight1
	$(call FLIGHT_ECO,1,$(FLOW_DIR)/final)

$(FLIGHT_DIR)/stamps/flight2: $(FLIGHT_DIR)/flight1.odb FORCE
	@$(STAMP) $@ $(call settings,$(FLIGHT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLIGHT_DIR)/flight1.odb $(FLIGHT_DIR)/flight1_slow.spef $(FLIGHT_DIR)/flight1_fast.spef $(FLIGHT_INPUTS)

$(FLIGHT_DIR)/flight2.odb: $(FLIGHT_DIR)/stamps/flight2
	$(call FLIGHT_ECO,2,$(FLIGHT_DIR)/flight1)

$(FLIGHT_DIR)/stamps/flight3: $(FLIGHT_DIR)/flight2.odb FORCE
	@$(STAMP) $@ $(call settings,$(FLIGHT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLIGHT_DIR)/flight2.odb $(FLIGHT_DIR)/flight2_slow.spef $(FLIGHT_DIR)/flight2_fast.spef $(FLIGHT_INPUTS)

$(FLIGHT_DIR)/flight3.odb: $(FLIGHT_DIR)/stamps/flight3
	$(call FLIGHT_ECO,3,$(FLIGHT_DIR)/flight2)

$(FLIGHT_DIR)/stamps/flight4: $(FLIGHT_DIR)/flight3.odb FORCE
	@$(STAMP) $@ $(call settings,$(FLIGHT_VARS)) "OPENROAD=$$(openroad -version)" \
	  -- $(FLIGHT_DIR)/flight3.odb $(FLIGHT_DIR)/flight3_slow.spef $(FLIGHT_DIR)/flight3_fast.spef $(FLIGHT_INPUTS)

$(FLIGHT_DIR)/flight4.odb: $(FLIGHT_DIR)/stamps/flight4
	$(call FLIGHT_ECO,4,$(FLIGHT_DIR)/flight3)

flight-gds: $(FLIGHT_DIR)/flight4.odb
	$(FLIGHT_MAKE) gds

.PHONY: flight-picture flight-views
flight-picture: $(FLIGHT_DIR)/final.odb
	$(FLIGHT_MAKE) picture

flight-views: flight-gds
	$(FLIGHT_MAKE) views

# The ECO's own targets against the base: added and resized cells, moves,
# hold-buffer area (eco/flight/targets.py); flight-targets-broken passes only
# when the check fails on a copy with one cell moved past the limit.
.PHONY: flight-targets flight-targets-broken
flight-targets: $(FLIGHT_DIR)/final.odb
	$(ODB_PY) -log $(FLIGHT_DIR)/logs/flight_targets.log eco/flight/targets.py \
	  --base $(FLOW_DIR)/final.odb --eco $(FLIGHT_DIR)/final.odb --report $(FLIGHT_DIR)/reports/flight_targets.rpt

flight-targets-broken: $(FLIGHT_DIR)/final.odb
	$(ODB_PY) -log $(FLIGHT_DIR)/logs/flight_targets_broken.log eco/flight/targets.py \
	  --base $(FLOW_DIR)/final.odb --eco $(FLIGHT_DIR)/final.odb --report $(FLIGHT_DIR)/reports/flight_targets_broken.rpt \
	  --move-one 25 --expect-fail moved

flight-signoff: flight-gds
	$(FLIGHT_MAKE) views
	$(FLIGHT_MAKE) measure MEASURE_STAGE=final
	$(FLIGHT_MAKE) gate-checks SCAN_LIST=$(FLOW_DIR)/place/scan_chains.txt
	$(MAKE) flight-targets flight-targets-broken
	$(MAKE) flight-model-check
	signoff run signoff/$(DESIGN)_flight.toml -j $(THREADS) -D flow=$(FLIGHT_DIR) -D base=$(FLOW_DIR) $(RECORD) \
	  --out build/signoff/$(DESIGN)_flight

# RUN RECORD
# The measurements that make signoff does not take (global route, congestion,
# pictures), then the short reports of both revisions copied under
# runs/$(RECORD_RUN) (flow/report/record_run.sh). Needs a finished make signoff.
.PHONY: record-run
record-run:
	test -n "$(RECORD_RUN)" || { echo "record-run: give RECORD_RUN=<run name>"; exit 1; }
	$(MAKE) measure MEASURE_STAGE=grt
	$(MAKE) measure-congestion CONGESTION_LABEL="run $(RECORD_RUN)"
	$(MAKE) picture
	$(MAKE) flight-picture
	bash flow/report/record_run.sh build runs/$(RECORD_RUN)

# KIT'S EXTRA DRC RULES
# The sign-off configurations leave the kit's extra rules out, as at a release
# of over 10,000 cells (they take about 100 minutes a revision on 4 threads).
# drc-extra runs the drc check alone with them on the base and the flight
# GDS. Its two configurations are generated here from the committed ones,
# with extra_rules switched on and nothing else changed; neither is recorded.
EXTRA_DIR := build/signoff/extra
.PHONY: drc-extra
drc-extra: $(FLOW_DIR)/final.gds flight-gds
	@mkdir -p $(EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN).toml > $(EXTRA_DIR)/$(DESIGN)_extra.toml
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN)_flight.toml > $(EXTRA_DIR)/$(DESIGN)_flight_extra.toml
	grep -qx 'extra_rules = true' $(EXTRA_DIR)/$(DESIGN)_extra.toml
	grep -qx 'extra_rules = true' $(EXTRA_DIR)/$(DESIGN)_flight_extra.toml
	signoff run $(EXTRA_DIR)/$(DESIGN)_extra.toml -j $(THREADS) --only drc -D flow=$(FLOW_DIR) \
	  --out build/signoff/$(DESIGN)_extra
	signoff run $(EXTRA_DIR)/$(DESIGN)_flight_extra.toml -j $(THREADS) --only drc -D flow=$(FLIGHT_DIR) \
	  -D base=$(FLOW_DIR) --out build/signoff/$(DESIGN)_flight_extra
