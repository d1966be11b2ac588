# BATROUN-DAU

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller: the controller's only flash scheduler. It holds host commands per NAND die, predicts each die's busy-until time from a latency table that it trains on measured completion times, and admits the command with the least slack against its class latency target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz as one flat level with seven SRAM macros.

![Routed design, run r16](runs/r16/routed_small.png)

The routed base design of release run r16: bank B (HT2, HT3) on the north edge, the next-pointer store and latency table below its channel, bank A (HT0, HT1) on the south edge, command pins west, dispatch and completion pins east. The supply grid is not drawn.

## State

**The refill order changed after release 1.0; the new layout is signed off for the base revision, and the flight revision is being built.** The round-robin refill choice let a late command queued behind its die's refill wait while commands that meet their target on other dies were admitted (H2 followed H1 by 24 to 38 cycles with up to 17 class 1 commands between). Commit 185a61f orders list heads in batches of a 3-bit count instead (specification, Per-die lists); the bench's ``late_refill`` run admits H2 6 cycles after H1 with none between, with every die as H's die, and fails on the previous RTL and on the broken copy of ``make refill-broken``. An age matrix (run r17) met the case too but took clk_core's scan chains 12.0% past clk_host's, against the 10% of the requirements; the batch order keeps them at 9.8%.

**Run r18** is `make signoff THREADS=8 RECORD=--record` from a clean checkout of commit 185a61f (`build/` a link to a fresh folder under /var/cache); the base views it built were committed (92b709a) before its base sign-off read them:

- Base revision, r18_base: **SIGNOFF PASS**, 29 checks (`runs/r18/signoff_base_summary.txt`). Setup +0.280 ns at slow_1p08V_125C with max RC, hold +0.028 ns at fast_1p32V_m40C with min RC and 40 ps, every RTL compare point proved, 111,208 cells without fillers, 61.7% utilisation, 96.6 mW at the bench workload, static drop 0.045% (VDD), scan chains of 1,302 flops on clk_core and 1,174 on clk_host (spread 9.8%).
- Flight revision, r18_flight: the flight ECO runs on r18_base's final database; not yet signed off.

**Release 1.0** (release commit 6a78f41, run r16, release note `doc/release-1.0.rst`) holds the round-robin refill RTL. The rest of this README, the specification's review table and the hand-off note still give run r16's figures of that RTL unless a line names run r18.

**Run r16** is `make signoff THREADS=8 RECORD=--record` from a clean checkout of commit 5888683 (`build/` a link to a fresh folder under /var/cache), which built both revisions from the RTL and signed each off, and renewed `runs/signoff.csv`:

- Base (industrial) revision, r16_base: **SIGNOFF PASS**, 29 checks (`runs/r16/signoff_base_summary.txt`). Setup +0.184 ns at slow_1p08V_125C with max RC, hold +0.015 ns at fast_1p32V_m40C with min RC and 40 ps, every RTL compare point proved, 108,484 cells, 60.9% utilisation, 90.9 mW at the bench workload, static drop 0.067%.
- Flight revision, r16_flight: **SIGNOFF PASS**, 30 checks (`runs/r16/signoff_flight_summary.txt`). Hold with 60 ps of uncertainty +0.007 ns, setup +0.376 ns, no net over 0.6 ns; the ECO's four passes added 347 cells and resized 808 of 108,491 (1.06%), farthest move 8.16 um, no resize undone.
- Release sign-offs, `signoff run --release` of both configurations on run r16's build, at 2b2cf27 and again at the release commit 6a78f41: SIGNOFF PASS for both each time (at 6a78f41: base 30 checks, flight 31; `runs/r16/release_*_6a78f41_summary.txt`) (r16_release_base: 30 checks passed; r16_release_flight: 31 checks passed; ``runs/r16/release_base_summary.txt``, ``runs/r16/release_flight_summary.txt``).
- The kit's extra DRC rules (`make drc-extra`) on both GDS: the drc check with the kit's extra rules passes on the base GDS (87 minutes on 4 threads) and on the flight GDS (85 minutes on 7 threads) of run r16 (``runs/r16/drc_extra_base.txt``, ``runs/r16/drc_extra_flight.txt``); the density rules are not checked by that run.
- The base build equals run r15_cts's stage for stage: the same DEF, database and netlist bytes. Commit 5888683 writes the GDS without timestamps, so the GDS's sha256 repeats too (checked on a second build of the same database); `doc/handoff.rst` lists the sha256 of each GDS and final database.

Records: `runs/r16/record.rst` (layout picture, congestion and density maps, worst paths per mode and corner, clocks, hold histograms at 40 and 60 ps, transitions, the ECO's counts, pins, SRAM flops and the sign-off summaries).

**RTL freeze** is declared at commit 6da1e56; the one later RTL change is d355cf8 (the die index bit 5 of the admission and look-ahead registers is a constant instead of a flip-flop without reset that never left 0; it let sign-off's rtl check prove every compare point). The scan netlist before the clock tree has 1,398,289 um2 of standard cells beside 584,030 um2 of macros, so a 56% starting utilisation gives a core of (584,030 + 1,398,289) / 0.56 = 3,539,855 um2; on the 1.6:1 east-west rectangle, in whole rows and sites, that is 2,376.96 x 1,489.32 um (die 2,417.28 x 1,534.68 um, 3,709,751 um2, which the sign-off limits of both revisions hold). `CORE_AREA_UM2` holds that figure.

Closed:
- Specification with its floorplan (tracks and pins, SRAM flops, padding, congestion), power grid, clocking, closure and flight sections, and its review table on run r16's figures; the interface note, the design-review table, the hand-off note and the release note (doc/).
- RTL of every unit at N_DIES = 24; every bench run passes (r16_base); coverage 100% of lines and 99.6% of branches; mutants 30 of 30 and 20 of 20 with the upset bench, 30 of 30 and 19 of 20 (95%, against the bar of 70%; the survivor is mutant 108, ``u_refill.copy1_ok`` stuck at 1, which only the upset bench reaches) by the main bench alone (release sign-off).
- Pins on the kit's tracks: all 323 port pins on a track of their layer, all 2,180 SRAM signal pins on a 0.42 um horizontal track, 0 DRT-1010 messages in every routed stage.
- SRAM flops: 613 capture and launch flops placed beside their pins before global placement; longest pin-to-capture-flop 56.5 um; the SRAM load stage finds no net to buffer (largest SRAM output net 17.8 fF against 64 fF).
- Room for the ECO: densest 40 x 20 um window 0.947 after routing, 1,800 windows over 90% (run r14: 0.993, 19,094); the flight ECO undid no resizes.
- Clock tree planned from its sinks: clk_core skew 0.260 ns at slow_1p08V_125C and 0.135 ns at fast_1p32V_m40C (run r14: 0.537, 0.214), insertion 1.715 to 1.976 ns at slow_1p08V_125C (run r14: 2.484 to 3.021), 2,567 clock buffers, clock trees 10.6% of block power at the flow's default activity (30.5% at the bench workload in sign-off's power figures).
- Repair on the routed database: the guides are loaded before the incremental route (without them a second pass stopped on GRT-0703 in run r8); one pass is the flow, and the specification states why.
- Power grid on Metal1, Metal5 and TopMetal1; nothing on TopMetal2. Static drop 0.067% (0.81 mV, VSS).
- Scan: 8 chains, 7 of 1,295 flops on clk_core and 1 of 1,174 on clk_host; the own scan flush and four-state reset check pass on both final netlists and fail on their broken copies (`make gate-checks`).
- Hand-off views for both revisions from `make views` / `make flight-views`; LEF, Liberty at slow, typical and fast, and the SDC of both modes committed under `views/` and held equal to the rebuilt ones by sign-off; `make model-check` agrees with flat timing within 2 ps on 1,248 arcs a corner and fails on a copy with one arc moved.

Open and listed (each with its cause in `doc/handoff.rst` and the release note):
- Size: 108,484 cells at N_DIES = 24 (the lowest value allowed) against about 31,000 planned; sign-off's size check passes on the logic cells (88,640, at most 93,000).
- The tree builder puts ``sg13g2_buf_16`` under the clock gates (1,205 of clk_core's 2,199 buffers), and the densest windows after the tree hold them.
- Launch flops that drive the same pin of two macros stand between the two, up to 541 um from the farther pin.
- The SRAM pins cannot lie on the 0.48 um Metal2 columns (5 nm grid, 0.51 um apart); they are reached on track through Metal3.
- The abstract LEF carries no antenna areas on its pins; the chip checks nets into the block on the merged GDS.
- Size by unit in the hand-off note attributes synthesis's unnamed gates to units by the nets they drive or feed, a rule of the project's own, so unit counts are approximate; totals equal sign-off's.
- No locked limit was found to misstate the requirements; `signoff/pending` is empty.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk_core | 133.3 MHz, setup at slow_1p08V_125C with OCV | +0.184 ns (sign-off, max RC); +0.376 ns in the flight revision | r16_base, r16_flight |
| clk_host | 125 MHz | +2.755 ns (sign-off) | r16_base |
| hold, fast_1p32V_m40C | 40 ps base | +0.015 ns (sign-off, min RC) | r16_base |
| hold, flight | 60 ps | +0.007 ns (sign-off) | r16_flight |
| max transition | 1.0 ns base | met in sign-off (worst 0.438 ns) | r16_base |
| max transition, flight | 0.6 ns | met in flight sign-off (no pin over); 297 nets over on the base before the ECO | r16_flight, r16 |
| SRAM output load | 64 fF (SRAM Liberty) | 17.8 fF largest, no net for the load stage | r16_base |
| clock-pin slew | 150 ps at typical | 81.7 ps worst | r16_base |
| clock skew | | 0.260 ns slow, 0.135 ns fast over clk_core registers; SRAM clock pins -0.040 to +0.066 ns from the register mean (slow) | r16 |
| utilisation | 56% start | 56.0% at the outline, 60.9% routed | r4_place, r16_base |
| outline | 1.6:1 east-west | 2,376.96 x 1,489.32 um core, die 2,417.28 x 1,534.68 um | r16_base |
| global-route overflow | 0 | 0 (Metal2 57.7%, Metal3 57.7%, Metal4 26.9%, Metal5 27.3% used) | r16 |
| power grid | Metal5 and TopMetal1 | Metal5 stripes over the core every 26.46 um, TopMetal1 every 60 um, nothing on TopMetal2 | r16_base |
| static IR drop | at most 3% per rail | 0.067% (0.81 mV, VSS), 0.050% (0.60 mV, VDD) | r16_base |
| DRC, LVS | clean | clean (kit deck without the extra rules); extra rules: no marker on either GDS | r16_base, r16_flight; r16 drc-extra |
| admissions | one every 2 cycles | 2.000 cycles | bench workload, r16_base |
| completions | one every 2 cycles | 2.000 cycles | bench workload, r16_base |
| correction to selection | at most 6 cycles | 5 cycles | bench workload, r16_base |
| hold buffers after ECO | under 8% of cell area | 0.80% | r16 |
| ECO size | under 3% of instances added or resized, no cell moved over 20 um | 1.06% (347 added, 808 resized of 108,491), farthest move 8.16 um, no macro moved | r16 |
| placed cells | about 31,000 | 108,484 routed at 24 dies (108,831 in the flight revision) | r16_base, r16_flight |
| power | | 90.9 mW at the bench workload, typ_1p20V_25C | r16_base |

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

- `bash .ci/run` is the test command (passed at 484f568 from a clean clone with an empty HOME and THREADS=3 in 20 minutes: 8 passed, 0 failed; the later commits add committed views, records, documents and make targets that CI does not run): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the upset bench and its broken copy, a read of the flight sign-off configuration, the flow through placement with the floorplan and scan targets, and `signoff run --early` on the placed database. It prints `N passed, N failed`.
- `make signoff THREADS=8` rebuilds everything from a clean checkout and signs off both revisions (about four hours on 8 threads; run r16). `make base-signoff` does the base alone in `build/flow`: synthesis, floorplan, placement, clock tree, routing, the repair on extracted parasitics, useful skew, the SRAM output load stage, final database, GDS and hand-off views, then the measurements of the final database, the gate-level checks, the timing-model check and the sign-off command. `make flight-signoff` then runs the flight ECO's four passes on the base's final database in `build/flow/flight`, its final database, GDS, views, measurements and gate-level checks, the ECO's own target check (with the broken copy that must fail), the timing-model check and the flight sign-off. `RECORD=--record` renews `runs/signoff.csv`. Each stage is redone only when the content of its inputs changes (`flow/stamp.py`).
- `make record-run RECORD_RUN=rNN` after `make signoff` takes the global-route measurements, the congestion map and both layout pictures, and copies the short reports under `runs/rNN`; `make handoff-tables HANDOFF_RUN=rNN` writes the hand-off note's tables; `make drc-extra` runs the drc check with the kit's extra rules on both revisions' GDS.
- `make place`, `make cts`, `make route`, `make eco`, `make skew`, `make loads`, `make final`, `make gds`, `make views`, `make flight` stop at a stage; `make measure MEASURE_STAGE=cts|grt|final` writes the own measurements; `make gate-checks` runs the scan flush and the four-state reset check, each with the broken copies that must fail; `make flight-targets` holds the flight ECO to its size, move and hold-buffer targets; `make model-check` compares the Liberty models with flat timing.
- `make check-floorplan` holds the placed design to the floorplan and scan targets.
- `python3 -m pytest -q model` runs the model tests; `python3 model/gen_cases.py` regenerates tests/cases.
