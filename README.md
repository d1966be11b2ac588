# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r18](runs/r18/routed_small.png)

The routed base design of run r18: bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east. The supply grid is not drawn.

## State

**Release 1.1** (release commit c144fe2; note `doc/release-1.1.rst`, hand-off note `doc/handoff.rst`): both revisions of the batch-order RTL, signed off by run r18 and by the release sign-offs of run r18's build at commit c144fe2 (`signoff run --release`): r18_release_base SIGNOFF PASS, 31 checks, and r18_release_flight SIGNOFF PASS, 32 checks (`runs/r18/release_base_summary.txt`, `runs/r18/release_flight_summary.txt`), and the same again at a54034a, the commit that declares the release (`runs/r18/release_*_a54034a_summary.txt`). They compare figures with the record (`runs/signoff.csv`) that sign-off runs of the same build with `--record` renewed from the current bench: r18_record_base at 7d885ee (SIGNOFF PASS, 29 checks) and r18_record_flight at ee8cda7 (SIGNOFF PASS, 30 checks). Every figure below is from run r18 unless a row names another run. Release 1.0 (6a78f41, run r16) held the round-robin refill choice that release 1.1 replaces.

**Run r18** is `make signoff THREADS=8 RECORD=--record` from a clean checkout of commit 185a61f (`build/` a link to a fresh folder under /var/cache), which built both revisions from the RTL and signed each off, and renewed `runs/signoff.csv`. Each revision's views were committed (92b709a, a7d8b99) before its sign-off read them.

- Base (industrial) revision, r18_base: **SIGNOFF PASS**, 29 checks (`runs/r18/signoff_base_summary.txt`). Setup +0.280 ns at slow_1p08V_125C with max RC, hold +0.028 ns at fast_1p32V_m40C with min RC and 40 ps, every RTL compare point proved, 111,208 cells, 61.7% utilisation, 96.6 mW at the bench workload, static drop 0.045%.
- Flight revision, r18_flight: **SIGNOFF PASS**, 30 checks (`runs/r18/signoff_flight_summary.txt`). Hold with 60 ps of uncertainty +0.017 ns, setup +0.335 ns, no net over 0.6 ns; the ECO's four passes added 384 cells and resized 917 of 111,215 base instances (1.17%), none removed, 299 moved, the farthest 17.22 um, no macro moved, hold buffers 0.78% of the cell area.
- The kit's extra DRC rules (``make drc-extra``) pass on the base GDS (110 minutes on 4 threads) and on the flight GDS (134 minutes on 4 threads) of run r18 (``runs/r18/drc_extra_base.txt``, ``runs/r18/drc_extra_flight.txt``); the density rules are not checked by either.

Records: `runs/r18/record.rst`. Run r17 (`runs/r17/record.rst`) laid out an exact age order of list heads and was stopped: its 276 flops took clk_core's scan chains 12.0% past clk_host's.

**RTL**: the refill choice changed at 185a61f (list heads in batches of a 3-bit count; specification, Per-die lists); the bench's `late_refill` run holds the case of a late command behind its die's refill and fails on the previous RTL and on `make refill-broken`. No ECO script or patch was written for the change: the base revision was laid out again from the RTL. The earlier RTL changes after the freeze at 6da1e56 are d355cf8 and this one. The core area of 3,539,855 um2 (2,376.96 x 1,489.32 um, die 2,417.28 x 1,534.68 um) was fixed at RTL freeze from a 56% starting utilisation; `CORE_AREA_UM2` holds it.

Closed:
- Specification with its floorplan, power grid, clocking, closure and flight sections, and its review table on run r18's figures; the interface note, the design-review table, the hand-off note and the release note (doc/).
- RTL of every unit at N_DIES = 24; every bench run passes (r18_release_base); coverage by the main bench alone 99.7% of lines and 98.8% of branches, mutants 30 of 30 and 19 of 20 in control logic by the main bench alone, as a release counts them (r18_release_base); the control survivor, 109 (``copy1_ok`` stuck at 1), is caught by the upset bench (run r18_base: 20 of 20 with it).
- The refill order: H2 admitted 6 cycles after H1 with no class 1 command between, with every die as H's die; the held-command check judged 33 pairs of a late command and a later command that meets its target in the late_refill run, the worst admitted 8 cycles after the late one was ready, against the bound of 432 cycles (run r18_record_base); it fails on the broken copy of make refill-broken (die 0's late command held 471 cycles).
- Pins on the kit's tracks: all 323 port pins on a track of their layer, all 2,180 SRAM signal pins on a 0.42 um horizontal track, 0 DRT-1010 messages in every routed stage.
- SRAM flops beside their pins; longest pin-to-capture-flop 56.4 um; the SRAM load stage finds no net to buffer (largest SRAM output net 20.8 fF against 64 fF).
- Clock tree planned from its sinks: clk_core register skew 0.313 ns at slow_1p08V_125C, SRAM clock pins -0.068 to +0.069 ns from the register mean; every clock pin under 150 ps at typ_1p20V_25C (88.5 ps).
- Power grid on Metal1, Metal5 and TopMetal1; nothing on TopMetal2. Static drop 0.045% (0.54 mV, VDD).
- Scan: 8 chains, 7 of 1,301 to 1,302 flops on clk_core and 1 of 1,174 on clk_host (9.8%); the own scan flush and four-state reset check pass on both final netlists and fail on their broken copies (`make gate-checks`).
- Hand-off views for both revisions from `make views` / `make flight-views`, committed under `views/` and held equal to the rebuilt ones by sign-off; `make model-check` compares the Liberty models with flat timing and fails on a copy with one arc moved.

Open and listed (each with its cause in `doc/handoff.rst` and the release note):
- Size: 111,208 cells at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on the logic cells (90,690, at most 93,000).
- The refill order is exact only while fewer than eight batches of list heads wait and no head that waits for a free entry is passed by the oldest batch (such heads join the next batch and go in die order), and its bound is 18 x N_DIES cycles (432 at 24 dies); an exact order (run r17) breaks the scan chain target.
- The refill order cases of the late_refill run catch a fault in the rank-1 compare of die 18 (mutant 25) and of die 19 (a copy of the mutant on die 19, run once); on most other dies these cases cannot show it, since the head one batch older than the faulty die's must lie on a higher die for the lower-die-first rule to expose it. The same fault on die 5 (run once) is caught by the run's late-behind-backlog cases instead; other dies were not tried. The cases rest on the backlog's refills renewing no head, with 7 slots of margin at a clk_core period of 7.5 ns.
- The tree builder puts ``sg13g2_buf_16`` under the clock gates, and the densest windows after the tree hold them.
- Launch flops that drive the same pin of two macros stand between the two, up to 540.7 um from the farther pin.
- The SRAM pins cannot lie on the 0.48 um Metal2 columns (5 nm grid, 0.51 um apart); they are reached on track through Metal3.
- The abstract LEF carries no antenna areas on its pins; the chip checks nets into the block on the merged GDS.
- Size by unit in the hand-off note attributes synthesis's unnamed gates to units by the nets they drive or feed, a rule of the project's own, so unit counts are approximate; totals equal sign-off's.
- No locked limit was found to misstate the requirements; `signoff/pending` is empty.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | +0.280 ns (sign-off, max RC); +0.335 ns in the flight revision | r18_base, r18_flight |
| clk_host | 125 MHz | +2.551 ns (sign-off) | r18_base |
| hold, fast_1p32V_m40C | 40 ps base | +0.028 ns (sign-off, min RC) | r18_base |
| hold, flight | 60 ps | +0.017 ns (sign-off) | r18_flight |
| max transition | 1.0 ns base | met in sign-off (worst 0.469 ns) | r18_base |
| max transition, flight | 0.6 ns | met in flight sign-off (no pin over); 328 nets over on the base before the ECO | r18_flight, r18 |
| SRAM output load | 64 fF (SRAM Liberty) | 20.8 fF largest, no net for the load stage | r18_base |
| clock-pin slew | 150 ps at typical | 88.5 ps worst | r18_base |
| scan chains | 8, within 10% in length | 7 x 1,301 to 1,302 (clk_core), 1 x 1,174 (clk_host), 9.8% | r18 |
| utilisation | 56% start | 56.0% at the outline, 61.7% routed | r4_place, r18_base |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core, die 2,417.28 x 1,534.68 um | r18_base |
| global-route overflow | 0 | 0 (Metal2 57.9%, Metal3 58.0%, Metal4 26.2%, Metal5 29.5% used) | r18 |
| power grid | Metal5 and TopMetal1 | Metal5 stripes over the core every 26.46 um, TopMetal1 every 60 um, nothing on TopMetal2 | r18_base |
| static IR drop | at most 3% per rail | 0.045% (0.54 mV, VDD), 0.038% (0.45 mV, VSS) | r18_base |
| DRC, LVS | clean | clean (kit deck without the extra rules); extra rules: no marker on either GDS | r18_base, r18_flight, r18 |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, r18_base |
| completions | one every 2 cycles | 2.000 cycles | bench workload, r18_base |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, r18_base |
| late command behind its die's refill | ahead of commands that meet their target | H2 6 cycles after H1, none between; held-command check: worst 8 cycles past ready against 432 | bench late_refill, r18_release_base |
| hold buffers after ECO | under 8% of cell area | 0.78% | r18 |
| ECO size | under 3% of instances added or resized, no cell moved over 20 um | 1.17% (384 added, 917 resized of 111,215), farthest move 17.22 um, no macro moved | r18 |
| placed cells | about 31,000 | 111,208 routed at 24 dies (111,592 in the flight revision) | r18_base, r18_flight |
| power | | 96.6 mW at the bench workload, typ_1p20V_25C | r18_base |

## Layout of the repository

- `rtl/` SystemVerilog, one module per file; `dau_pkg.sv` holds the shared sizes.
- `tb/` the self-checking top-level bench; `tests/cases/` its scripted cases, generated by `model/gen_cases.py`; `tests/gate/` the gate-level scan flush and reset benches; `tests/upset/` the upset bench.
- `model/` the reference model and its tests.
- `flow/` the implementation flow, one folder a stage: `synth/` (Yosys), `floorplan/` (netlist, scan replacement, outline, macros, pins, power grid), `place/` (SRAM flops, timing-driven global placement, ties, scan stitching, repair, reports, picture), `cts/` (clock trees, clock-gate trimming, SRAM clock pins on the register tree, repair), `route/` (global route with antenna cells and repair, detailed route, the repair on extracted parasitics, useful skew, the SRAM output load stage), `final/` (final database, netlists, SPEF, GDS, Liberty and LEF views), `measure/` (utilisation, clocks, clock tree, hold histogram, transitions, density, pins, global-route congestion), `sdc/` (constraints by mode: `func.sdc`, `shift.sdc`, and the flow's own `flow.sdc`), `check/` (floorplan and scan targets, scan flush, four-state reset check, timing-model check), `report/` (hand-off tables, run record).
- `eco/flight/` the flight revision: the ECO script on the base's final database, its constraints (the base's with 60 ps hold uncertainty and 0.6 ns transition) and its own target check.
- `views/` the committed small views of both revisions (LEF, Liberty, SDC), generated by `make views-commit` and `make flight-views-commit`.
- `signoff/` the sign-off configurations of both revisions, the locked base limits, the flight limits and the pending list.
- `doc/` the specification with its review table, the interface note, the design-review table, the hand-off note with its generated tables, and the release note.
- `runs/` the table of runs, a record of each, and `signoff.csv`.

## Tools

The project needs OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, ImageMagick (for the run records' pictures), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform files in `$FLOW_HOME`, and the machine's `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off.

## Commands

- `bash .ci/run` is the test command (passed at 173835a from a clean clone with an empty HOME and THREADS=3 in 35 minutes: 9 passed, 0 failed; at a54034a, with the release's bench, from a clean clone with an empty HOME and THREADS=3 in 45 minutes beside two sign-off runs: 9 passed, 0 failed): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the upset bench and its broken copy, the broken refill order of `make refill-broken`, a read of the flight sign-off configuration, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything from a clean checkout and signs off both revisions (about four hours on 8 threads; runs r16 and r18). `make base-signoff` does the base alone in `build/flow`: synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, useful skew, the SRAM output load stage, final database, GDS and hand-off views, then the measurements of the final database, the gate-level checks, the timing-model check and the sign-off command. `make flight-signoff` then runs the flight ECO's four passes on the base's final database in `build/flow/flight`, its final database, GDS, views, measurements and gate-level checks, the ECO's own target check (with the broken copy that must fail), the timing-model check and the flight sign-off. `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make record-run RECORD_RUN=rNN` after `make signoff` takes the global-route measurements, the congestion map and both layout pictures, and copies the short reports under `runs/rNN`; `make handoff-tables HANDOFF_RUN=rNN` writes the hand-off note's tables; `make drc-extra` runs the drc check with the kit's extra rules on both revisions' GDS.
- `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make loads`, `make final`, `make gds`, `make views`, `make flight` stop at a stage; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail; `make flight-targets` holds the flight ECO to its size, move and hold-buffer targets; `make model-check` compares the Liberty models with flat timing.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
