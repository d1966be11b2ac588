# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r14](runs/r14_grid/routed_small.png)

The routed base design of run r14 (flow of commit 57775f9): bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east. The supply grid is not drawn.

## State

The base (industrial) revision is **signed off**: `signoff run signoff/batroun_dau.toml` on the routed database, in both modes at every corner, gives SIGNOFF PASS (run r14_base, 28 checks passed, recorded in `runs/signoff.csv`). Setup at slow_1p08V_125C with max RC is met by 0.143 ns and hold at fast_1p32V_m40C by 0.029 ns.

The flight revision is **signed off**: `signoff run signoff/batroun_dau_flight.toml` on the ECO's routed database (`eco/flight/eco.tcl`, three passes on the base's final database) gives SIGNOFF PASS at its own limits (run r14_flight, recorded): hold with 60 ps of uncertainty is met by +0.017 ns at fast_1p32V_m40C, setup by +0.257 ns at slow_1p08V_125C, no net is over 0.6 ns, ports, logic, clock tree, pins and outline equal the base's, and the netlist is equivalent to the synthesised netlist and to the RTL. The ECO added 334 cells and resized 854 of the base's 110,808 instances (1.07%), moved no base cell more than 15.35 um and no macro, and hold buffers are 1.16% of the standard-cell area. `signoff/pending` is empty.

**RTL freeze** is declared at commit 6da1e56 (RTL as in the current tree). The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um). `CORE_AREA_UM2` holds that figure from now on; the outline stage gives the same outline from it as from the measured netlist (scratch build freeze_chk). Later RTL changes need a reason from a report, a review or a failing test.

**Where the figures come from.** Run r14 built both revisions in one build folder with make, each stage redone when the content of its inputs changed, as the flow gained four changes: Metal5 stripes over the core (9908e18, synthesis to placement), SRAM clock pins on the register tree (8fd6667, clock tree to useful skew), a stage that buffers overloaded SRAM outputs (57775f9, after a first base sign-off failed on two SRAM pins' capacitance, run r14_first), and a setup repair in every flight pass (1592ee0, after the second pass left -0.174 ns). The base sign-off (r14_base) ran on the database of 57775f9 and the flight sign-off (r14_flight) on the passes of 1592ee0; the commits after 1592ee0 change records and documents only. The figures below are run r14's unless a row names another run. The current flow has not yet been run end to end from a clean checkout by one command; run r13 did that for commit 5c827b6, before these changes (290 minutes on 8 threads, both sign-offs SIGNOFF PASS). Records: `runs/r14_grid/`, and earlier runs in `runs/` (see `runs/runs.rst`).

Closed:
- Specification with its floorplan, power grid and clocking sections, its review table, the interface note and the design-review table (doc/).
- RTL of every unit at N_DIES = 24; eleven bench runs pass; coverage 100% of lines and 99.6% of branches (99.7% and 98.8% by the main bench alone); mutants 30 of 30 and 20 of 20 caught, with the upset bench, an extra sign-off bench that inverts bits of the next-pointer store in the SRAM models and alone catches the single-copy parity select (19 of 20 without it, which is what counts at a release); the reference model's 36 tests pass.
- Placement meets setup at the slow corner with scan, clock gates, OCV and uncertainty, with wire estimates fitted to sign-off's extraction: +0.06 ns on clk_core, TNS 0, hold +0.02 ns at the fast corner, 57.7% utilisation (runs r7 and r14).
- Power grid on Metal1, Metal5 and TopMetal1: rails, TopMetal1 stripes every 60 um, Metal5 stripes over the core every 26.46 um (VSS and VDD alternating, half a row from the rails), a Metal5 and TopMetal1 ring, Metal5 stripes over the SRAMs; nothing on TopMetal2. The floorplan check holds the Metal5 stripes over the standard cells and fails on run r13's grid, which had Metal5 only in the ring and over the SRAMs (`runs/r14_grid/floorplan_targets.txt`). Static drop 0.06% (0.71 mV, VSS).
- Clock trees for both clocks, with the SRAM clock pins on the register tree: each pin on a buffer beside a nearby leaf buffer, -0.050 to +0.109 ns from the register mean at slow_1p08V_125C. Registers that the tree builder leaves on trunk nets get a buffer of their own. Clock pins pass sign-off's 150 ps at typical.
- Routing with global-route overflow 0, fillers, antennas clean, the repair on extracted parasitics that reroutes only what it changed, useful skew for registers that the repair leaves short, a buffer in front of each SRAM output whose net exceeds 80% of its 64 fF limit (10 nets in run r14), the final database and GDS, from make.
- Hand-off views from make: GDS, DEF, netlists, SPEF, SDC, the abstract LEF and a Liberty model for each of the slow and fast corners, each corner's model written in a session of its own (`make views`).
- Scan: 8 chains, 7 on clk_core (1,295 to 1,296 flops) and 1 on clk_host (1,174); the own scan flush and four-state reset check pass on the routed netlist and fail on their broken copies (`make gate-checks`, `runs/r14_grid/gate_checks.txt`).
- Base sign-off: SIGNOFF PASS on the routed database in both modes at every corner (run r14_base), with setup +0.143 ns at slow_1p08V_125C, hold +0.029 ns at fast_1p32V_m40C, no pin over its slew, capacitance or fanout limit, DRC and LVS clean, and 0.06% static drop.
- The kit's extra DRC rules: the sign-off configurations leave them out, as at a release of over 10,000 cells, and `make drc-extra` runs signoff's drc check with them. It finds no marker on run r14's base GDS (`runs/r14_grid/drc_extra.txt`), nor on the base and flight GDS of run r13.
- Flight sign-off: SIGNOFF PASS at the flight limits (run r14_flight; runs r12_full and r13_flight on the earlier flow). The ECO is a script on the base's routed database with its own constraints, sign-off configuration and `[frozen]` table, and each pass repairs transition, setup and hold (`eco/flight/targets.py` holds it to its targets and fails on a copy with one cell moved 25 um).

Open:
- The current flow has not been rebuilt from a clean checkout by one command; run r14 was built stage by stage in one folder as the flow changed (run r13 did the clean rebuild for 5c827b6).
- The kit's extra DRC rules have not been run on run r14's flight GDS.
- Clock skew: with the SRAMs on the register tree, the clk_core registers spread over 0.537 ns at slow_1p08V_125C (0.389 ns with the SRAMs on the builder's macro tree, run r9_route): the latest registers arrive as before and the earliest 0.16 ns sooner. Timing is met with it.
- A second repair pass on the rerouted database stopped in setup repair on GRT-0703 (run r8, first attempt); the flow runs one pass.
- Size: 110,801 cells after routing at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on the logic cells (89,017, at most 93,000).
- Local density: below the next-pointer store 97% of a 40 x 20 um window is cells (run r8's final database), against the plan's free sites spread through the core. The flight ECO cannot legalise every resized cell there within 20 um and undoes those resizes, buffering the nets instead (4 resizes undone in run r14).
- SRAM output nets: the placer puts some capture flops up to 220 um from their SRAM pins, so those nets need the load stage's buffer, against the plan's capture flops beside the pins.
- SRAM and port pins lie off the routing tracks: each repair routes their nets afresh, since the router reads its own jogs to them back as diagonal wires (DRT-1010).
- 2 of 32,595 compare points of the RTL check rest on 20,000 random cycles (r14_base).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | +0.143 ns after routing (sign-off, max RC), +0.257 ns in the flight revision; +0.06 ns at placement | r14_base, r14_flight; r14 |
| clk_host | 125 MHz | +2.81 ns after routing (sign-off) | r14_base |
| hold, fast_1p32V_m40C | 40 ps base | +0.029 ns (sign-off, min RC) | r14_base |
| hold, flight | 60 ps | +0.017 ns (sign-off); +0.009 ns on the base before the ECO (flow extraction) | r14_flight; r14 |
| max transition | 1.0 ns base | met in sign-off (no pin over its limit) | r14_base |
| max transition, flight | 0.6 ns | met in flight sign-off (no pin over); 345 nets over on the base before the ECO | r14_flight |
| SRAM output load | 64 fF (SRAM Liberty) | met in sign-off; 10 nets buffered by the load stage, worst after 10.2 fF; 66.7 fF before it | r14_base; r14_first |
| clock-pin slew | 150 ps at typical | met in sign-off | r14_base |
| clock skew | | 0.537 ns slow, 0.214 ns fast over clk_core registers; SRAM clock pins -0.050 to +0.109 ns from the register mean (slow) | r14 |
| utilisation | 56% start | 56.0% at the outline, 57.7% placed, 63.0% routed | r7, r14 |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core | r7, r14 |
| global-route overflow | 0 | 0 (Metal5 29.1% used with the core's Metal5 stripes) | r14 |
| power grid | Metal5 and TopMetal1 | Metal5 stripes over the core every 26.46 um, TopMetal1 every 60 um, nothing on TopMetal2 | r14 |
| static IR drop | at most 3% per rail | 0.06% (0.71 mV, VSS) | r14_base |
| DRC, LVS | clean | clean (kit deck without the extra rules); the extra rules alone, no marker on the base GDS | r14_base, r14_flight; r14 drc-extra |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, r14_base |
| completions | one every 2 cycles | 2.000 cycles | bench workload, r14_base |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, r14_base |
| hold buffers after ECO | under 8% of cell area | 1.16% | r14_flight |
| ECO size | under 3% of instances added or resized, no cell moved over 20 um | 1.07% (334 added, 854 resized of 110,808), farthest move 15.35 um, no macro moved | r14_flight |
| placed cells | about 31,000 | 110,801 routed, 111,135 in the flight revision, at 24 dies | r14 |

## Layout of the repository

- `rtl/` SystemVerilog, one module per file; `dau_pkg.sv` holds the shared sizes.
- `tb/` the self-checking top-level bench; `tests/cases/` its scripted cases, generated by `model/gen_cases.py`; `tests/gate/` the gate-level scan flush and reset benches.
- `model/` the reference model and its tests.
- `flow/` the implementation flow, one folder a stage: `synth/` (Yosys), `floorplan/` (netlist, scan replacement, outline, macros, pins, power grid), `place/` (timing-driven global placement, ties, scan stitching, repair, reports, picture), `cts/` (clock trees, SRAM clock pins on the register tree, repair), `route/` (global route with antenna cells and repair, detailed route, the repair on extracted parasitics, useful skew, the SRAM output load stage), `final/` (final database, netlists, SPEF, GDS, Liberty and LEF views), `measure/` (utilisation, clocks, hold histogram, transitions, register groups), `sdc/` (constraints by mode: `func.sdc`, `shift.sdc`, and the flow's own `flow.sdc`), `check/` (floorplan and scan targets, scan flush, four-state reset check).
- `eco/flight/` the flight revision: the ECO script on the base's final database, its constraints (the base's with 60 ps hold uncertainty and 0.6 ns transition) and its own target check.
- `signoff/` the sign-off configurations of both revisions, the locked base limits, the flight limits and the pending list.
- `doc/` the specification with its review table, the interface note and the design-review table.
- `runs/` the table of runs, a record of each, and `signoff.csv`.

## Tools

The project needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

- `bash .ci/run` is the test command (passed at 1592ee0 from a clean clone with an empty HOME and THREADS=4 in 17 minutes: 7 passed, 0 failed; later commits change records and documents only): model tests, `signoff run --only lock,design,bench,coverage,mutants`, a read of the flight sign-off configuration, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything from a clean checkout and signs off both revisions (run r13 did so at 5c827b6; the current flow has not yet been run that way in one command). `make base-signoff` does the base alone in `build/flow`: synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, useful skew, the SRAM output load stage, final database, GDS and hand-off views, then the measurements of the final database, the gate-level checks on its netlist and the sign-off command. `make flight-signoff` then runs the flight ECO on the base's final database in `build/flow/flight`, its final database, GDS, views, measurements and gate-level checks, the ECO's own target check (with the broken copy that must fail) and the flight sign-off. `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make loads`, `make final`, `make gds`, `make views`, `make flight` stop at a stage; `make drc-extra` runs the drc check with the kit's extra rules on both revisions' GDS; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail; `make flight-targets` holds the flight ECO to its size, move and hold-buffer targets.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
