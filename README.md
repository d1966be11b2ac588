# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r6_route](runs/r6_route/routed_small.png)

The routed design of run r6_route (synthesis and placement of commit 433e19b, back end of f6091e2): bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east.

## State

The design is **not signed off**. The full sign-off of the routed database (run r6_full: `signoff run` in both modes at every corner, recorded in `runs/signoff.csv`) passes 24 checks, DRC and LVS among them, and fails on setup timing, SRAM input slews and one clock pin's slew. Each is a row in `signoff/pending` with its figure and cause, so with the pending list the verdict is open. The flight ECO has not been started.

**RTL freeze** is declared at commit 6da1e56 (RTL as in the current tree). The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um). `CORE_AREA_UM2` holds that figure from now on; the outline stage gives the same outline from it as from the measured netlist (scratch build freeze_chk). Later RTL changes need a reason from a report, a review or a failing test.

Closed:
- Specification with its review table, interface note and design-review table (doc/).
- RTL of every unit at N_DIES = 24; eleven bench runs pass; coverage 99.7% of lines and 98.8% of branches; mutants 30 of 30 and 19 of 20 caught (the survivor, the next-pointer single-copy parity select, is one that no port can corrupt); the reference model's 36 tests pass.
- Placement meets setup at the slow corner with scan, clock gates, OCV and uncertainty: +0.08 ns on clk_core, +2.22 ns on clk_host, TNS 0, hold +0.03 ns at the fast corner, utilisation 57.8%, overflow 0 (run r4_place).
- Clock trees for both clocks, routing with overflow 0, fillers, the repair on extracted parasitics and the GDS, from make (runs r4, r5_route, r6_route). Scan: 8 chains, 7 on clk_core (1,295 to 1,296 flops) and 1 on clk_host (1,174), 9.4% spread; the own scan flush and four-state reset check pass on the routed netlist and fail on their broken copies (run r6_route, `make gate-checks`).
- Sign-off passes on the routed database for bench, gate simulation, coverage, mutants, size (89,017 logic cells), structure, crossings, equivalence with the synthesised netlist and with the RTL, placement, macros, grid, antennas, routing, power (109.6 mW), IR drop (0.07%), DRC, LVS, corners, parasitics and the constraint checks (run r6_full).

Open (each a row in `signoff/pending`, run r6_full):
- Setup: -0.91 ns at slow_1p08V_125C with max RC, 141 endpoints, TNS -23.9 ns, on the refill's round-robin choice from the admission register into `start_tag`. The repair on the routed database reaches +0.20 ns on the wires it sees, and the full reroute after it moves these long paths back; closing it needs a register stage in the refill choice or a placement that keeps the refill at the array's centre, which is an RTL change after freeze with this run as its reason.
- Slews: 37 pins over their limit at slow with max RC, mostly SRAM data inputs of the next-pointer store and the latency table (limit 0.595 ns); 2 at typical, 1 at fast.
- One clock pin (a register beside bank B) at 235 ps slew at typical against 150 ps.
- Size: 110,660 cells after routing at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on 89,017 logic cells.
- The power grid has Metal5 only in the ring and over the SRAMs: Metal5 stripes over the core blocked the rail via stacks (PDN-0179), against the plan's stripes on Metal5 and TopMetal1. The grid and drop checks pass; the drop is fed at every TopMetal1 strap, the block's supply pins.
- The flight ECO (60 ps hold, 0.6 ns transition): not started. On the routed database 0 endpoints fail hold at 60 ps (worst +0.010 ns) and 591 nets are over 0.6 ns at slow with max RC (run r6_route).
- `make signoff` from a clean checkout has not been run end to end: run r4 was built stage by stage with make, and runs r5 and r6 are its routed database taken through one repair pass each; the committed flow runs both passes in one stage, with the scaled extraction in the first as well.
- The kit's extra DRC rules are left out, as at a release of this size; they take over an hour on this die.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | -0.91 ns after routing (sign-off, max RC), 141 endpoints; +0.08 ns at placement | r6_full; r4_place |
| clk_host | 125 MHz | +2.86 ns after routing (sign-off, max RC) | r6_full |
| hold, fast_1p32V_m40C | 40 ps base | met in sign-off; +0.030 ns (flow extraction) | r6_full; r6_route |
| hold, flight | 60 ps | 0 endpoints negative, worst +0.010 ns (flow extraction) | r6_route |
| max transition | 1.0 ns base | 37 pins over their limit at slow (max RC) | r6_full |
| max transition, flight | 0.6 ns | 591 nets over (flow extraction, max RC) | r6_route |
| clock skew | | 0.361 ns slow, 0.203 ns fast over clk_core registers; SRAM clock pins +0.013 to +0.135 ns from the register mean (slow) | r6_route |
| utilisation | 56% start | 56.0% at the outline, 57.8% placed, 63.0% routed | r4_place, r6_route |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core | r4_place |
| global-route overflow | 0 | 0 | r4 |
| static IR drop | at most 3% per rail | 0.07% (0.80 mV) | r6_full |
| DRC, LVS | clean | clean (kit deck without the extra rules) | r6_full |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, 6da1e56 |
| completions | one every 2 cycles | 2.000 cycles | bench workload, 6da1e56 |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, 6da1e56 |
| hold buffers after ECO | under 8% of cell area | no ECO yet | |
| placed cells | about 31,000 | 103,412 placed, 110,660 routed, at 24 dies | r4_place, r6_route |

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
