# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r15_cts](runs/r15/routed_small.png)

The routed base design of run r15_cts (flow of commit 4683426): bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east. The supply grid is not drawn.

## State

**Last signed-off run: r14**, on the flow of commit d289ae1. The base (industrial) revision gave SIGNOFF PASS in both modes at every corner (run r14_base, 28 checks, recorded in `runs/signoff.csv`): setup +0.143 ns at slow_1p08V_125C with max RC, hold +0.029 ns at fast_1p32V_m40C. The flight revision gave SIGNOFF PASS at its own limits (run r14_flight, recorded): hold with 60 ps of uncertainty +0.017 ns, setup +0.257 ns, no net over 0.6 ns; the ECO added 334 cells and resized 854 of 110,808 (1.07%), farthest move 15.35 um.

**The current flow differs from run r14's** and has not yet been signed off from a clean checkout by one command. Its changes, each fixed at the cause that the records show:

- RTL (d355cf8, a change after RTL freeze made for the rtl check): the die index bit 5 of the admission and look-ahead registers is a constant instead of a flip-flop without reset that never leaves 0. Sign-off's rtl check had left those 2 of 32,595 compare points on random cycles (run r14_base); a register-by-register miter with the check's ABC command now proves every pair of the two modules on the synthesis netlist. The full rtl check runs with the next sign-off.
- Pins: every macro stands with its signal pins' centre line on a 0.42 um horizontal track (0 of 2,180 SRAM pins off those tracks, against 2,180 in run r14); every port pin already lay on a track of its layer. The SRAM pins lie on a 5 nm grid, mostly 0.51 um apart, so they cannot stand on the 0.48 um Metal2 columns (16 of 2,180 do). The repair on the routed database keeps the SRAM and port nets' wires: DRT-1010 came from wires kept on nets whose pins had moved, and the router shows none with them kept (run r15_pl: 0 in every routed stage).
- SRAM flops: the 613 capture and launch flops of the SRAMs are placed beside their pins before global placement; the longest pin-to-capture-flop distance is 56.4 um (run r15_pl, routed) against 662.5 um in run r14, and the SRAM load stage finds no net to buffer (largest SRAM output net 17.8 fF in run r15_cts, 28.0 fF in run r15_pl, against 66.7 fF in run r14).
- Room for the ECO: one free site beside every cell before routing, and the planned clock tree's smaller leaf buffers. The densest 40 x 20 um window is 0.890 at placement and 0.947 at global route (runs r15_pl and r15_cts) against 0.947 and 0.993 in run r14; windows over 90% at global route 1,776 against 18,970.
- Clock tree: ``sg13g2_buf_8`` leaves, no dummy loads, trunk buffers 300 um apart, and each clock gate's registers trimmed onto the ungated registers' mean. At global route (run r15_cts) clk_core's registers arrive at 1.796 to 2.042 ns at slow_1p08V_125C (skew 0.245 ns) with 2,199 clock buffers and the trees take 10.5% of the block's power, against 2.684 to 3.123 ns, 0.439 ns, 3,288 buffers and 16.8% in run r14 at its clock-tree stage.
- The repair on the routed database loads the database's guides before its first incremental route; without them a second pass stopped on GRT-0703 (run r8). The flow keeps one pass.
- The upset bench (`tests/upset`, an extra sign-off bench) inverts bits of the next-pointer store in the SRAM models and catches the single-copy parity mutant: mutants 30 of 30 and 20 of 20 with it.
- Views: LEF, Liberty at slow, typical and fast, and the self-contained SDC of both modes are committed under `views/`, and both sign-off configurations hold them equal to the views just built; `make model-check` compares each Liberty model with flat timing of the routed block and fails on a copy with one arc moved.

**Where the figures come from.** Run r15 is the development build of these changes, made stage by stage in build folders of their own (`runs/r15/record.rst`): r15_pl (commit 0580a1c: run r14's clock tree, routed through the SRAM load stage and the flight ECO) and r15_cts (commit 4683426: the planned clock tree and the guides, routed to the final database and signed off as described below). Figures marked r14 come from run r14 on the flow of d289ae1.

**Run r15_cts's base sign-off.** `signoff run signoff/batroun_dau.toml` on run r15_cts's routed database passed every design check (29 of them, the full rtl check among them with no compare point left on random cycles) and failed only `record`, since its cell area (1.573e6 um2) and power (90.9 mW) lay outside the tolerance of run r14's recorded figures (1.648e6 um2, 109.1 mW). Run again with `--record` (r15_base), it renews the base rows of `runs/signoff.csv` with run r15_cts's figures (the flight rows still hold run r14_flight's, since run r15_flight failed) and gives **SIGNOFF PASS** (29 checks passed; `runs/r15/signoff_base_summary.txt`). Setup is met by +0.184 ns at slow_1p08V_125C with max RC and hold by +0.015 ns at fast_1p32V_m40C with min RC; 108,484 cells, 60.9% utilisation. On the flow's extraction of the final database clk_core's registers arrive at 1.715 to 1.976 ns at slow_1p08V_125C (skew 0.260 ns, against 0.537 ns in run r14) and 0.736 to 0.870 ns at fast_1p32V_m40C (0.135 ns); the SRAM clock pins lie -0.040 to +0.066 ns from the register mean; the clock trees take 10.6% of the block's power. The flight revision is not yet signed off on the current flow. Run r15_pl's flight ECO (on run r14's clock tree) ran its three passes with no resize undone and 0 DRC violations, leaving hold at 60 ps +0.001 ns and setup +0.241 ns on the flow's extraction (`runs/r15/pl_flight_pass*.rpt`); run r15_cts's flight ECO ran its three passes to a GDS with no resize undone, setup +0.373 ns and hold at 60 ps +0.008 ns on the flow's extraction, but the flow's own measurement of its final database shows one net over the 0.6 ns limit: net30719, an ``sg13g2_buf_2`` whose loads lie on both sides of the latency table's macro, at 0.628 ns at slow_1p08V_125C. The third pass's estimate crossed the macro where the route goes round it (771 um), and no later pass buffers it. Its flight sign-off (r15_flight) passed 29 checks and failed `electrical` alone, on that net's 7 pins (`runs/r15/signoff_flight_summary.txt`).

**RTL freeze** is declared at commit 6da1e56; the one later RTL change is d355cf8, above. The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um, 3,709,751 um2, which the sign-off limits of both revisions now hold). `CORE_AREA_UM2` holds that figure.

Closed:
- Specification with its floorplan (tracks and pins, SRAM flops, padding), power grid and clocking sections, its review table, the interface note and the design-review table (doc/).
- RTL of every unit at N_DIES = 24; eleven bench runs pass; coverage 100% of lines and 99.6% of branches (99.7% and 98.8% by the main bench alone); mutants 30 of 30 and 20 of 20 with the upset bench (19 of 20 without it, which is what counts at a release).
- Power grid on Metal1, Metal5 and TopMetal1: rails, TopMetal1 stripes every 60 um, Metal5 stripes over the core every 26.46 um (VSS and VDD alternating, half a row from the rails), a Metal5 and TopMetal1 ring, Metal5 stripes over the SRAMs; nothing on TopMetal2. Static drop 0.06% (0.71 mV, VSS, run r14_base).
- Scan: 8 chains, 7 on clk_core and 1 on clk_host; the own scan flush and four-state reset check pass on the routed netlist and fail on their broken copies (`make gate-checks`).
- Both revisions signed off on run r14's flow (r14_base, r14_flight), with the kit's extra DRC rules clean on run r14's base GDS and on both GDS of run r13.

Open:
- The current flow has not been rebuilt from a clean checkout by one command (`make signoff THREADS=8 RECORD=--record`, about five hours); run r15 was built stage by stage, and `runs/signoff.csv` still holds run r14's sign-offs.
- The kit's extra DRC rules have not been run on any GDS of the current flow, nor on run r14's flight GDS.
- The flight revision is not signed off on the current flow: run r15_cts's flight sign-off failed `electrical` alone, on the 7 pins of net30719 at 0.628 ns against 0.6 ns at slow_1p08V_125C (its third pass's estimate crossed the latency table's macro where the route goes round it). A fourth flight pass, tried on that database, buffered the net and left none over 0.6 ns (setup +0.376 ns, hold +0.013 ns at 60 ps on its extraction); the flow now runs four passes, which no sign-off has yet judged.
- clk_core's register skew at global route is 0.245 ns at slow_1p08V_125C (run r15_cts), mostly within the ungated tree; the tree builder still uses ``sg13g2_buf_16`` under the clock gates (1,205 of 2,199 clk_core buffers), and the densest windows after the tree hold them.
- Launch flops that drive the same pin of two macros stand between the two, up to 541 um from the farther pin (run r15_pl).
- Size: 110,801 cells after routing in run r14 at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on the logic cells (89,017, at most 93,000).
- The SRAM pins cannot lie on the 0.48 um Metal2 columns (5 nm grid, 0.51 um apart); they are reached on track through Metal3.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | +0.184 ns after routing (sign-off, max RC); +0.143 ns in r14_base, +0.257 ns in the flight revision r14_flight; +0.09 ns at placement | r15_base; r14_base, r14_flight; r15 |
| clk_host | 125 MHz | +2.81 ns after routing (sign-off) | r14_base |
| hold, fast_1p32V_m40C | 40 ps base | +0.015 ns (sign-off, min RC); +0.029 ns in r14_base | r15_base; r14_base |
| hold, flight | 60 ps | +0.017 ns (sign-off); +0.009 ns on the base before the ECO (flow extraction) | r14_flight; r14 |
| max transition | 1.0 ns base | met in sign-off (no pin over its limit) | r14_base |
| max transition, flight | 0.6 ns | met in flight sign-off (no pin over); 345 nets over on the base before the ECO | r14_flight |
| SRAM output load | 64 fF (SRAM Liberty) | met in sign-off; largest SRAM output net 17.8 fF, no net for the load stage (r14: 10 nets buffered, 66.7 fF before the stage) | r15_base, r15_cts; r14 |
| clock-pin slew | 150 ps at typical | met in sign-off | r14_base |
| clock skew | | 0.260 ns slow, 0.135 ns fast over clk_core registers (r14: 0.537 and 0.214 ns); SRAM clock pins -0.040 to +0.066 ns from the register mean (slow) | r15_cts |
| utilisation | 56% start | 56.0% at the outline, 57.9% placed, 60.9% routed (r14: 63.0% routed) | r7, r15 |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core | r7, r14 |
| global-route overflow | 0 | 0 (Metal2 57.7%, Metal3 57.7%, Metal5 27.3% used) | r15_cts |
| power grid | Metal5 and TopMetal1 | Metal5 stripes over the core every 26.46 um, TopMetal1 every 60 um, nothing on TopMetal2 | r14 |
| static IR drop | at most 3% per rail | 0.06% (0.71 mV, VSS) | r14_base |
| DRC, LVS | clean | clean (kit deck without the extra rules); the extra rules alone, no marker on the base GDS | r14_base, r14_flight; r14 drc-extra |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, r14_base |
| completions | one every 2 cycles | 2.000 cycles | bench workload, r14_base |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, r14_base |
| hold buffers after ECO | under 8% of cell area | 1.16% | r14_flight |
| ECO size | under 3% of instances added or resized, no cell moved over 20 um | 1.07% (334 added, 854 resized of 110,808), farthest move 15.35 um, no macro moved | r14_flight |
| placed cells | about 31,000 | 108,484 routed at 24 dies (r14: 110,801, and 111,135 in the flight revision) | r15_cts; r14 |

## Layout of the repository

- `rtl/` SystemVerilog, one module per file; `dau_pkg.sv` holds the shared sizes.
- `tb/` the self-checking top-level bench; `tests/cases/` its scripted cases, generated by `model/gen_cases.py`; `tests/gate/` the gate-level scan flush and reset benches.
- `model/` the reference model and its tests.
- `flow/` the implementation flow, one folder a stage: `synth/` (Yosys), `floorplan/` (netlist, scan replacement, outline, macros, pins, power grid), `place/` (timing-driven global placement, ties, scan stitching, repair, reports, picture), `cts/` (clock trees, SRAM clock pins on the register tree, repair), `route/` (global route with antenna cells and repair, detailed route, the repair on extracted parasitics, useful skew, the SRAM output load stage), `final/` (final database, netlists, SPEF, GDS, Liberty and LEF views), `measure/` (utilisation, clocks, hold histogram, transitions, register groups, global-route congestion), `sdc/` (constraints by mode: `func.sdc`, `shift.sdc`, and the flow's own `flow.sdc`), `check/` (floorplan and scan targets, scan flush, four-state reset check).
- `eco/flight/` the flight revision: the ECO script on the base's final database, its constraints (the base's with 60 ps hold uncertainty and 0.6 ns transition) and its own target check.
- `signoff/` the sign-off configurations of both revisions, the locked base limits, the flight limits and the pending list.
- `doc/` the specification with its review table, the interface note and the design-review table.
- `runs/` the table of runs, a record of each, and `signoff.csv`.

## Tools

The project needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

- `bash .ci/run` is the test command (passed at af3b8b3 from a clean clone with an empty HOME and THREADS=3 in 21 minutes: 8 passed, 0 failed; later commits change views, records, documents and the flight ECO's number of passes, none of which CI runs): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the upset bench and its broken copy, a read of the flight sign-off configuration, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything from a clean checkout and signs off both revisions (run r13 did so at 5c827b6; the current flow has not yet been run that way in one command). `make base-signoff` does the base alone in `build/flow`: synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, useful skew, the SRAM output load stage, final database, GDS and hand-off views, then the measurements of the final database, the gate-level checks on its netlist and the sign-off command. `make flight-signoff` then runs the flight ECO on the base's final database in `build/flow/flight`, its final database, GDS, views, measurements and gate-level checks, the ECO's own target check (with the broken copy that must fail) and the flight sign-off. `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make loads`, `make final`, `make gds`, `make views`, `make flight` stop at a stage; `make drc-extra` runs the drc check with the kit's extra rules on both revisions' GDS; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail; `make flight-targets` holds the flight ECO to its size, move and hold-buffer targets.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
