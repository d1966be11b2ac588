# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r5_route](runs/r5_route/routed_small.png)

The routed design of run r5_route (commit 9fa9df9 for the back end, 433e19b for synthesis and placement): bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east.

## State

The design is **not signed off**: the full sign-off of the routed database (run r5_full, `signoff run` in both modes at every corner) ends in SIGNOFF FAIL on setup timing, transitions, one clock pin's slew, router markers and two DRC markers. Each is a row in `signoff/pending` with its figure and cause. The flight ECO has not been started.

**RTL freeze** is declared at commit 6da1e56 (RTL as in the current tree). The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um). `CORE_AREA_UM2` holds that figure from now on; the outline stage gives the same outline from it as from the measured netlist (scratch build freeze_chk). Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- Specification with its review table, interface note and design-review table (doc/).
- RTL of every unit at N_DIES = 24; eleven bench runs pass; coverage 99.7% of lines and 98.8% of branches; mutants 30 of 30 and 19 of 20 caught (the survivor, the next-pointer single-copy parity select, is one that no port can corrupt); the reference model's 36 tests pass.
- Placement meets setup at the slow corner with scan, clock gates, OCV and uncertainty: +0.08 ns on clk_core, +2.22 ns on clk_host, TNS 0, hold +0.03 ns at the fast corner, utilisation 57.8%, overflow 0 (run r4_place).
- Clock trees for both clocks, routing with overflow 0, fillers, GDS, all from make (runs r4 and r5_route). Scan: 8 chains, 7 on clk_core (1,295 to 1,296 flops) and 1 on clk_host (1,174), 9.4% spread; the own scan flush and four-state reset check pass on the routed netlist and fail on their broken copies (run r4, `make gate-checks`).
- Sign-off passes on the routed database for bench, gate simulation, coverage, mutants, size, structure, crossings, equivalence with the synthesised netlist and with the RTL, placement, macros, grid, antennas, power, IR drop (0.07%), LVS, corners, parasitics and constraints (run r5_full).

Open (each a row in `signoff/pending`, run r5_full):
- Setup: -1.41 ns at slow_1p08V_125C with max RC, 363 endpoints, TNS -115 ns, on the refill choice and the list heads. The flow estimated wires with 2 ohm a via cut where the LEF has 20, and its repair on the routed database read the capacitance 12% below sign-off's max-RC corner; both are now corrected in the flow (commit 2cbac90 and after), and a second repair pass is the next run.
- Transitions: 109 pins over 1.0 ns at slow (max RC); latency-table port A outputs up to 71.5 fF against 64 fF; 19 SRAM inputs over their pin limit at typical.
- One clock pin at 230 ps slew at typical against 150 ps.
- Router markers (minimum area) and 2 DRC markers (M2.b): the repair stage wrote its database after extraction, which drops the router's patches; fixed in the stage since.
- Size: 110,590 cells after routing at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on 89,017 logic cells.
- The power grid has Metal5 only in the ring and over the SRAMs: Metal5 stripes over the core blocked the rail via stacks (PDN-0179), against the plan's stripes on Metal5 and TopMetal1. The grid check and the drop (0.07%) pass.
- The flight ECO (60 ps hold, 0.6 ns transition): not started. On the routed database 0 endpoints fail hold at 60 ps (worst +0.011 ns) and 393 nets are over 0.6 ns (flow extraction, run r5_route).
- `make signoff` from a clean checkout has not been run end to end: run r4 was built stage by stage with `make`, and run r5 is its routed database taken through the repair stage alone.
- The kit's extra DRC rules are left out, as at a release of this size; they take over an hour on this die.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | -1.41 ns after routing (sign-off, max RC); +0.08 ns at placement | r5_full; r4_place |
| clk_host | 125 MHz | +2.86 ns after routing (sign-off, max RC) | r5_full |
| scan shift | 25 MHz | +5.12 ns setup at slow | r5_full |
| hold, fast_1p32V_m40C | 40 ps base | +0.014 ns | r5_full |
| hold, flight | 60 ps | 0 endpoints negative, worst +0.011 ns (flow extraction) | r5_route |
| max transition | 1.0 ns base | 109 pins over at slow (max RC) | r5_full |
| max transition, flight | 0.6 ns | 393 nets over (flow extraction) | r5_route |
| clock skew | | 0.354 ns slow, 0.219 ns fast on clk_core registers; SRAM clock pins +0.017 to +0.141 ns from the register mean | r5_route |
| utilisation | 56% start | 56.0% at the outline, 57.8% placed, 62.9% routed | r4_place, r5_route |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core | r4_place |
| global-route overflow | 0 | 0 | r4 |
| static IR drop | at most 3% per rail | 0.07% (0.80 mV) | r5_full |
| power | | 109.6 mW on the bench workload | r5_full |
| DRC, LVS | clean | 2 M2.b markers; LVS clean | r5_full |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, 6da1e56 |
| completions | one every 2 cycles | 2.000 cycles | bench workload, 6da1e56 |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, 6da1e56 |
| hold buffers after ECO | under 8% of cell area | no ECO yet | |
| placed cells | about 31,000 | 103,412 placed, 110,590 routed, at 24 dies | r4_place, r5_route |

## Layout of the repository

- `rtl/` SystemVerilog, one module per file; `dau_pkg.sv` holds the shared sizes.
- `tb/` the self-checking top-level bench; `tests/cases/` its scripted cases, generated by `model/gen_cases.py`; `tests/gate/` the gate-level scan flush and reset benches.
- `model/` the reference model and its tests.
- `flow/` the implementation flow, one folder a stage: `synth/` (Yosys), `floorplan/` (netlist, scan replacement, outline, macros, pins, power grid), `place/` (timing-driven global placement, ties, scan stitching, repair, reports, picture), `cts/` (clock trees and repair), `route/` (global route with antenna cells and repair, detailed route, the repair on extracted parasitics), `final/` (final database, netlists, SPEF, GDS), `measure/` (utilisation, clocks, hold histogram, transitions, register groups), `sdc/` (constraints by mode: `func.sdc`, `shift.sdc`, and the flow's own `flow.sdc`), `check/` (floorplan and scan targets, scan flush, four-state reset check).
- `signoff/` the sign-off configuration, the locked limits and the pending list.
- `doc/` the specification with its review table, the interface note and the design-review table.
- `runs/` the table of runs, a record of each, and `signoff.csv`.

## Tools

The project needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

- `bash .ci/run` is the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything in `build/flow` from a clean checkout (synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, final database and GDS), measures the final database, runs the gate-level checks on its netlist and runs the sign-off command; `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` stop at a stage; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
