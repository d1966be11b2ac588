# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r9_route](runs/r9_route/routed_small.png)

The routed design of run r9_route (commit 2595823; synthesis to detailed route from the build of run r7 at 15cdaec, whose files for those stages are unchanged): bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east.

## State

Both revisions are built by one command, `make signoff THREADS=8`, from a clean checkout (run r13, 290 minutes on 8 threads, both sign-offs SIGNOFF PASS).

The base (industrial) revision is **signed off**: `signoff run signoff/batroun_dau.toml` on the routed database, in both modes at every corner, gives SIGNOFF PASS (run r13_base, 28 checks passed, recorded in `runs/signoff.csv`; the same verdict and figures as run r9_full, whose databases run r13 reproduced byte for byte). Setup at slow_1p08V_125C with max RC is met by 0.070 ns and hold at fast_1p32V_m40C by 0.017 ns.

The flight revision is **signed off**: `signoff run signoff/batroun_dau_flight.toml` on the ECO's routed database (`eco/flight/eco.tcl`, three passes on the base's final database) gives SIGNOFF PASS at its own limits (run r13_flight, recorded; run r12_full before it gave the same verdict): hold with 60 ps of uncertainty is met by 0.014 ns at fast_1p32V_m40C (flow extraction), no net is over 0.6 ns, setup is met, ports, logic, clock tree, pins and outline equal the base's, and the netlist is equivalent to the synthesised netlist and to the RTL. The ECO added 358 cells and resized 797 of the base's 111,176 instances (1.04%), moved 893 base cells by at most 17.69 um and no macro, and hold buffers are 1.49% of the standard-cell area. `signoff/pending` is empty.

**RTL freeze** is declared at commit 6da1e56 (RTL as in the current tree). The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um). `CORE_AREA_UM2` holds that figure from now on; the outline stage gives the same outline from it as from the measured netlist (scratch build freeze_chk). Later RTL changes need a reason from a report, a review or a failing test.

**Where the figures come from.** Run r13 is `make signoff THREADS=8 RECORD=--record` in a clean checkout of 5c827b6 with an empty build folder: synthesis to the base sign-off (r13_base) and the flight ECO to the flight sign-off (r13_flight), in 290 minutes on 8 threads, with no stage kept from an earlier run. Its base databases, synthesis to the final database, equal those of run r9 byte for byte (GDS content equal by KLayout's layout comparison; the files differ only in time stamps, the SPEF files only in their date line), so run r9's base records stand for run r13. Its first flight pass equals run r10's byte for byte; its second pass reports the same repairs as run r11's, whose detailed routing differs since run r11 ran on 6 threads and the router's result follows the thread count; its third pass reports the same figures as run r12's. The flight figures below are run r13's. Runs r7 to r12 built the same stages step by step in several build folders (see `runs/runs.rst`). Records: `runs/r7_route/` to `runs/r9_route/`, `runs/r10_flight/` to `runs/r12_flight/`, `runs/r13_rebuild/`.

Closed:
- Specification with its review table, interface note and design-review table (doc/).
- RTL of every unit at N_DIES = 24; eleven bench runs pass; coverage 99.7% of lines and 98.8% of branches; mutants 30 of 30 and 19 of 20 caught (the survivor, the next-pointer single-copy parity select, is one that no port can corrupt); the reference model's 36 tests pass.
- Placement meets setup at the slow corner with scan, clock gates, OCV and uncertainty, with wire estimates fitted to sign-off's extraction: +0.06 ns on clk_core, TNS 0, hold +0.02 ns at the fast corner, 57.9% utilisation, 103,768 cells (run r7).
- Clock trees for both clocks; registers that the tree builder leaves on trunk nets get a buffer of their own. Clock pins pass sign-off's 150 ps at typical (run r9_full).
- Routing with global-route overflow 0, fillers, antennas clean, the repair on extracted parasitics that reroutes only what it changed, useful skew on the routed database for registers that the repair leaves short, the final database and GDS, from make (runs r7 to r9).
- Hand-off views from make: GDS, DEF, netlists, SPEF, SDC, the abstract LEF and a Liberty model for each of the slow and fast corners, each corner's model written in a session of its own (`make views`).
- Scan: 8 chains, 7 on clk_core (1,295 to 1,296 flops) and 1 on clk_host (1,174); the own scan flush and four-state reset check pass on the routed netlist and fail on their broken copies (run r9_route, `make gate-checks`, `runs/r9_route/gate_checks.txt`).
- One command from a clean checkout: `make signoff THREADS=8 RECORD=--record` built both revisions and ran both sign-offs, SIGNOFF PASS each (run r13, 5c827b6).
- Base sign-off: SIGNOFF PASS on the routed database in both modes at every corner (runs r9_full and r13_base), with setup +0.070 ns at slow_1p08V_125C, hold +0.017 ns at fast_1p32V_m40C, no pin over its slew, capacitance or fanout limit, DRC and LVS clean, and 0.06% static drop.
- The kit's extra DRC rules: the sign-off configurations leave them out, as at a release of over 10,000 cells, and `make drc-extra` runs signoff's drc check with them (862 rules, about 95 minutes a revision on 4 threads). It finds no marker on the base GDS of runs r9 and r13 (equal content), on run r12's flight GDS or on run r13's flight GDS (`runs/r13_rebuild/drc_extra.txt`).
- Flight sign-off: SIGNOFF PASS at the flight limits (runs r12_full and r13_flight). The ECO is a script on the base's routed database with its own constraints, sign-off configuration and `[frozen]` table: 1.04% of instances added or resized, farthest move 17.69 um, hold buffers 1.49% of the cell area (runs r12_flight and r13_flight, `eco/flight/targets.py`, which fails on a copy with one cell moved 25 um).

Open:
- A second repair pass on the rerouted database stopped in setup repair on GRT-0703 (run r8, first attempt); the flow runs one pass.
- Size: 111,169 cells after routing at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on the logic cells.
- Local density: below the next-pointer store 97% of a 40 x 20 um window is cells (run r8's final database), against the plan's free sites spread through the core. The flight ECO cannot legalise every resized cell there within 20 um: the flight ECO undid 9 resizes in its first pass and 4 in its second and buffered those nets instead (runs r10 to r12).
- The power grid has Metal5 only in the ring and over the SRAMs: Metal5 stripes over the core blocked the rail via stacks (PDN-0179), against the plan's stripes on Metal5 and TopMetal1. The grid and drop checks pass; the drop is fed at every TopMetal1 strap, the block's supply pins.
- SRAM and port pins lie off the routing tracks: each repair routes their nets afresh, since the router reads its own jogs to them back as diagonal wires (DRT-1010).
- 2 of 32,595 compare points of the RTL check rest on 20,000 random cycles (r9_full, r13_base).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | +0.070 ns after routing (sign-off, max RC), +0.222 ns in the flight revision; +0.06 ns at placement | r9_full, r13_flight; r7 |
| clk_host | 125 MHz | +2.78 ns after routing (sign-off) | r9_full |
| hold, fast_1p32V_m40C | 40 ps base | +0.017 ns (sign-off, min RC) | r9_full |
| hold, flight | 60 ps | met in flight sign-off, +0.014 ns; +0.014 ns (flow extraction); -0.003 ns on the base before the ECO | r13_flight; r12_flight |
| max transition | 1.0 ns base | met in sign-off (no pin over its limit) | r9_full |
| max transition, flight | 0.6 ns | met in flight sign-off (no pin over); 344 nets over on the base before the ECO | r13_flight |
| clock-pin slew | 150 ps at typical | met in sign-off | r9_full |
| clock skew | | 0.389 ns slow, 0.195 ns fast over clk_core registers; SRAM clock pins -0.035 to +0.167 ns from the register mean (slow) | r9_route |
| utilisation | 56% start | 56.0% at the outline, 57.9% placed, 63.3% routed | r7, r9_route |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core | r7 |
| global-route overflow | 0 | 0 | r7 |
| static IR drop | at most 3% per rail | 0.06% (0.71 mV, VSS) | r9_full |
| DRC, LVS | clean | clean (kit deck without the extra rules); the extra rules alone, no marker on either revision | r9_full, r13_base, r13_flight; r13 drc-extra |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, r9_full |
| completions | one every 2 cycles | 2.000 cycles | bench workload, r9_full |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, r9_full |
| hold buffers after ECO | under 8% of cell area | 1.49% | r12_flight, r13_flight |
| ECO size | under 3% of instances added or resized, no cell moved over 20 um | 1.04% (358 added, 797 resized of 111,176), farthest move 17.69 um, no macro moved | r12_flight, r13_flight |
| placed cells | about 31,000 | 103,768 placed, 111,169 routed, 111,527 in the flight revision, at 24 dies | r7, r9_route, r12_flight, r13 |

## Layout of the repository

- `rtl/` SystemVerilog, one module per file; `dau_pkg.sv` holds the shared sizes.
- `tb/` the self-checking top-level bench; `tests/cases/` its scripted cases, generated by `model/gen_cases.py`; `tests/gate/` the gate-level scan flush and reset benches.
- `model/` the reference model and its tests.
- `flow/` the implementation flow, one folder a stage: `synth/` (Yosys), `floorplan/` (netlist, scan replacement, outline, macros, pins, power grid), `place/` (timing-driven global placement, ties, scan stitching, repair, reports, picture), `cts/` (clock trees and repair), `route/` (global route with antenna cells and repair, detailed route, the repair on extracted parasitics, useful skew), `final/` (final database, netlists, SPEF, GDS, Liberty and LEF views), `measure/` (utilisation, clocks, hold histogram, transitions, register groups), `sdc/` (constraints by mode: `func.sdc`, `shift.sdc`, and the flow's own `flow.sdc`), `check/` (floorplan and scan targets, scan flush, four-state reset check).
- `eco/flight/` the flight revision: the ECO script on the base's final database, its constraints (the base's with 60 ps hold uncertainty and 0.6 ns transition) and its own target check.
- `signoff/` the sign-off configurations of both revisions, the locked base limits, the flight limits and the pending list.
- `doc/` the specification with its review table, the interface note and the design-review table.
- `runs/` the table of runs, a record of each, and `signoff.csv`.

## Tools

The project needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

- `bash .ci/run` is the test command (passed at 6073b45 from a clean clone with an empty HOME and THREADS=4 in 22 minutes: 7 passed, 0 failed; later commits change records and documents only): model tests, `signoff run --only lock,design,bench,coverage,mutants`, a read of the flight sign-off configuration, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything from a clean checkout and signs off both revisions. `make base-signoff` does the base alone in `build/flow`: synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, useful skew, final database, GDS and hand-off views, then the measurements of the final database, the gate-level checks on its netlist and the sign-off command. `make flight-signoff` then runs the flight ECO on the base's final database in `build/flow/flight`, its final database, GDS, views, measurements and gate-level checks, the ECO's own target check (with the broken copy that must fail) and the flight sign-off. `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make final`, `make gds`, `make views`, `make flight` stop at a stage; `make drc-extra` runs the drc check with the kit's extra rules on both revisions' GDS; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail; `make flight-targets` holds the flight ECO to its size, move and hold-buffer targets.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
