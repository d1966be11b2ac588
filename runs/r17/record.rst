r17: refill order by an age matrix, stopped for the scan chain spread
=====================================================================

Run r17 is ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit d5ddcda, the first refill-order RTL: an age matrix of one flop per pair of dies (276 flops at N_DIES = 24) in place of the round-robin pointer, and the in-flight hold. It was stopped after detailed routing, in the repair on extracted parasitics, and signed nothing off.

What it showed
--------------

- Synthesis and scan replacement: 10,509 flops, 9,335 of them on clk_core (``check_floorplan_deda01b.txt``, from ``make check-floorplan`` in the CI run of deda01b, which has the same RTL).
- The floorplan and scan check failed: seven clk_core chains of 1,334 flops against clk_host's 1,174, a spread of 12.0% of the longest, where the requirements allow 10% (``scan.rpt``). The round-robin RTL had 9,059 clk_core flops (chains of 1,295, 9.3%).
- Placement (flow constraints, ideal clocks, placement parasitics): setup +0.05 ns at slow_1p08V_125C, hold +0.03 ns at fast_1p32V_m40C with 40 ps, 104,999 cells, 58.7% (``place_timing_summary.rpt``). Global route: overflow 0 (``grt_overflow.rpt``), +0.11 ns setup and 0.00 ns hold after the global-route repair. Detailed route: 0 violations, 0 antenna violations.

Decision
--------

The refill order must cost fewer than 70 flops on clk_core for the seven clk_core chains to stay within 10% of clk_host's (at most 9,128 clk_core flops, chains of 1,304). Commit 185a61f keeps the order in batches of a 3-bit count per die (72 flops, and 3 each for the oldest and the open batch) and decodes the chosen die from ``choice_die`` instead of a one-hot register (24 flops fewer): 9,113 clk_core flops, chains of 1,302, spread 9.8%. On the bench's random late traffic (``late_refill``), the batch order gives 42 pairs of a ready late command held while a later command that meets its target is admitted, the worst 10 cycles past ready; the age matrix gave 42 and 8 cycles, one bit of two batches 710 and 35, two bits 282 and 27, and the round-robin RTL 322 and 23. Run r18 lays out that RTL.
