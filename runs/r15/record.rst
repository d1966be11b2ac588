r15: pins on tracks, SRAM flops at their pins, placement padding, planned clock tree, full RTL proof, upset bench, guides before the repair's reroute
=======================================================================================================================================================

Run r15 is the development build of the closure changes, made stage by stage with make in build folders of their own. It is not the clean one-command rebuild; that comes with the next run.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - Stages
   * - r15_pl
     - commit 0580a1c: the RTL change of d355cf8, macros with their pin line on a track, SRAM flops beside their pins, placement padding, the repair's reroute without the SRAM and port nets; run r14's clock tree
     - synthesis to the SRAM load stage with ``make loads THREADS=5`` (placement and earlier at 4 threads), then the flight ECO with ``make flight THREADS=4``
   * - r15_cts
     - commit 4683426: r15_pl's flow with the planned clock tree (ab3e7a0) and the guides loaded before the repair's incremental route (9896325); r15_pl's synthesis and placement
     - clock tree to the SRAM load stage, final database, GDS and views with ``make views THREADS=8``, then the base sign-off

Both builds share synthesis, floorplan and placement, made once with ``make place THREADS=4``.

Pins on the routing grid
------------------------

The tracks on Metal1 to Metal5 already had the kit's pitches and zero offsets (0.42 um horizontal on Metal1, Metal3 and Metal5; 0.48 um vertical on Metal2 and Metal4). Every port pin lay on a track of its layer in run r14 too (323 of 323, ``flow/measure/sram_pins.py`` on run r14's final database). The SRAM pins are 0.26 um Metal2 squares on a 5 nm grid, mostly 0.51 um apart: 16 of 2,180 lie on a 0.48 um Metal2 column, and no origin puts more than a few there. In run r14 none lay on a horizontal track either, since the macros' lower edges stood on the 3.78 um row grid and the pins' centre line is 0.13 um above the lower edge. ``flow/floorplan/macros.py`` now sets each lower edge so that the pin line lies on a 0.42 um track (moves of 0.21 to 2.81 um); off the horizontal tracks: 2,180 in run r14, 0 in run r15 (``place_sram_pins.rpt``).

DRT-1010 did not come from the pins. The router read run r14's routed database and its SRAM load stage's database with every SRAM and port net kept and reported no DRT-1010, and a repair on run r14's routed database that kept those nets (scratch build) routed 267 nets against 1,713 and ended with 0 DRC and 0 antenna violations, setup +0.114 ns and hold +0.026 ns on extraction. The repair now keeps them. DRT-1010 messages in run r15_pl's logs: detailed route 0, repair 0, useful skew 0, SRAM loads 0; its repair routed 318 nets (267 wires removed).

SRAM flops beside their pins
----------------------------

``flow/place/sram_flops.py`` places 613 flops (capture flops of every SRAM output and launch flops of every SRAM input) in the rows outside each macro's halo before global placement, fixed until it ends, at a third of the rows' density. Longest Manhattan distance from an SRAM pin to its flop's pin, on the routed database of run r15_pl (``pl_loads_sram_pins.rpt``), against run r14's final database:

.. list-table::
   :header-rows: 1

   * - Macro
     - Capture, r14
     - Capture, r15_pl
     - Launch, r14
     - Launch, r15_pl
   * - HT0
     - 602.3 um
     - 47.5 um
     - 879.9 um
     - 540.7 um
   * - HT1
     - 477.2 um
     - 44.4 um
     - 672.9 um
     - 524.9 um
   * - HT2
     - 360.3 um
     - 55.1 um
     - 732.6 um
     - 484.4 um
   * - HT3
     - 287.0 um
     - 44.5 um
     - 605.5 um
     - 468.6 um
   * - LT
     - 662.5 um
     - 56.4 um
     - 884.3 um
     - 81.0 um
   * - NP0
     - 140.6 um
     - 41.1 um
     - 755.4 um
     - 303.8 um
   * - NP1
     - 479.1 um
     - 37.1 um
     - 812.9 um
     - 287.5 um

A launch flop that drives the same pin of two macros (HT0 and HT1, HT2 and HT3, NP0 and NP1) stands between them, so its distance to the farther macro's pin stays near half the pair's span. The SRAM load stage found no net to buffer in run r15_pl; the largest SRAM output nets before it were 12.8 fF (HT0), 15.4 fF (HT1), 14.0 fF (HT2), 10.4 fF (HT3), 28.0 fF (LT), 15.1 fF (NP0) and 25.1 fF (NP1) at slow_1p08V_125C with max RC (``pl_loads.rpt``), against 66.7 fF before the stage in run r14.

Room for the ECO
----------------

Densest 40 x 20 um window over the core rows, standard cells over row area (``flow/measure/density.py``):

.. list-table::
   :header-rows: 1

   * - Database
     - Run r14
     - Run r15
   * - placement
     - 0.947; 19 windows over 0.90
     - 0.890; 0 windows over 0.90 (r15_pl)
   * - global route
     - 0.993; 18,970 windows over 0.90
     - 0.947; 1,776 windows over 0.90 (r15_cts)
   * - routed, after the SRAM load stage / final
     - 0.993; 19,094 windows over 0.90 (final)
     - 0.953; 6,861 windows over 0.90 (r15_pl, after the load stage)

At placement in run r15's first trial the rows below the next-pointer store reached 0.975: the launch flops shared by NP0 and NP1 stand in the gap between them, and their hold delay cells and repair buffers filled every free site. Two causes were read there and in run r14's clock-tree database. The legaliser packs each repair's buffers into the gaps beside their drivers; every cell now keeps one free site to its right before routing. And the clock tree used ``sg13g2_buf_16`` for all of its 3,011 buffers (8.4% of the standard-cell area), which took the run r14 windows from 0.947 at placement to 0.998 after the tree; the planned tree uses ``sg13g2_buf_8`` at the leaves. The densest windows after the tree hold ``sg13g2_buf_16`` buffers that the builder still places under the clock gates.

Congestion at global route
--------------------------

Run r15_cts's global-route database, routed again with the stage's settings (``make measure-congestion``; ``cts_grt_congestion.rpt``, ``cts_grt_congestion.png``). The per-gcell sums of capacity, demand and overflow equal the router's own table on every layer, and the overflow is 0 as in the stage's report. The route stored in the database demands within 1% of this one on every layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Tracks a gcell (7.2 um)
     - Gcells over 90%
     - 21.6 um tiles over 90%
   * - Metal2 (V, 0.65)
     - 57.9%
     - 4.1
     - 36.9%
     - 5.9%
   * - Metal3 (H, 0.5)
     - 57.5%
     - 8.0
     - 14.9%
     - 2.9%
   * - Metal4 (V, 0.15)
     - 27.0%
     - 10.2
     - 1.1%
     - 0.1%
   * - Metal5 (H, 0.15)
     - 27.5%
     - 12.6
     - 0.7%
     - 0.2%

With four Metal2 tracks a gcell one wire more or less moves a gcell by a quarter, so a third of the Metal2 gcells stand full at overflow 0; the 21.6 um tiles show where the demand lies. It is highest in the array between bank A and the row of NP0, NP1 and LT, most of all in its centre (x 900 to 1500 um, y 400 to 900 um: Metal2 75%, Metal3 73%), and in the two gaps of that row, which carry the wires between bank B's side and the array: the 40 um gap between NP0 and NP1, where their shared launch flops also stand (Metal2 91%, Metal4 86%; five full Metal2 tiles in a column at x 778 to 799 um), and the 120 um gap between NP1 and LT (Metal4 74%). Bank B's channel is not a hot spot (Metal2 33%, Metal3 48%, Metal4 5.5%, Metal5 25%), nor are the pin edges (100 um strips, west and east: Metal3 45% and 48%, Metal2 62% and 64%). The channel's mouths and the gap between HT0 and HT1 stay under 30%.

Clock tree
----------

See the specification, "Clocking", for the plan and its table against run r14 (``cts_grt_clocks_*.rpt``, ``cts_grt_clock_tree_*.rpt``).

RTL proof
---------

The two compare points that sign-off's rtl check left on random cycles in run r14_base (``u_admit.adm_die[5]``, ``u_select.lookahead_die[5]``) were flip-flops without reset that never leave 0: with 24 dies a die number sets only bits 4:0. The check holds such a register constant and counts a constant register without reset as undecided. Their next-state functions proved at 3,000 conflicts in the check's own miter. Commit d355cf8 stores only the index bits that a die number sets; the synthesis netlist then holds neither register (10,239 flip-flops against 10,241, 97,419 cells against 97,789), and a register-by-register miter of it against the RTL with the check's ABC command proves all 188 pairs of ``u_admit`` and ``u_select``. Bench and coverage pass with the same bench figures. The full rtl check runs with the next sign-off.

Upset bench
-----------

An extra sign-off bench (``tests/upset``) inverts bits of the next-pointer store in the SRAM models' arrays: one copy, the other copy, then both, and checks ``ERR_NP``, ``ERR_LINK``, ``FATAL`` and the dispatch order. Mutant 108 (``u_refill.copy1_ok`` stuck at 1) is caught; mutants 30 of 30 and 20 of 20 with it. ``make upset-broken`` passes only when the bench fails on RTL with ``copy1_ok`` tied to 1 (7 checks fail).

Second repair pass
------------------

See the specification, "Closure on the routed database". With the guides loaded before the first incremental route, a second pass on run r14's routed database ran to the end (setup +0.127 then +0.163 ns on extraction).

Base sign-off (r15_base)
------------------------

The first base sign-off of run r15_cts's routed database passed every design check and failed ``record`` alone: the cell area (1.573e6 um2) and power (90.9 mW) lay outside the tolerance of run r14's recorded figures (1.648e6 um2, 109.1 mW) (``signoff_base_first_summary.txt``). Run again with ``--record`` it gave SIGNOFF PASS, 29 checks (``signoff_base_summary.txt``): setup +0.184 ns at slow_1p08V_125C with max RC, hold +0.015 ns at fast_1p32V_m40C with min RC, every compare point of the rtl check proved, the committed views equal to the built ones, and the timing models within 0.4 ps of flat timing at every corner (``cts_model_check_*.rpt``; the copy with one arc moved 10 ps fails, ``cts_model_check_broken.rpt``).

Final database of run r15_cts (flow extraction, ``cts_final_*.rpt``): 108,484 cells, 60.9% utilisation; clk_core registers 1.715 / 1.819 / 1.976 ns at slow_1p08V_125C (skew 0.260 ns) and 0.736 / 0.777 / 0.870 ns at fast_1p32V_m40C (0.135 ns); SRAM clock pins -0.040 to +0.066 ns from the register mean; clk_host registers 1.452 / 1.541 / 1.692 ns (0.240 ns) at slow; 2,199 clk_core and 368 clk_host clock buffers; the clock trees take 26.6 mW, 10.6% of the block at slow_1p08V_125C with OpenSTA's default activity. Hold at fast_1p32V_m40C: 0 endpoints under 0 at 40 ps (worst +0.028 ns), 0 at 60 ps (worst +0.008 ns). The repair on the routed database took setup from -0.040 to +0.184 ns with 21 cells added and 158 wires routed again (``cts_eco.rpt``); the useful-skew and SRAM load stages found nothing to do.

Flight ECO
----------

Run r15_pl's flight ECO (run r14's clock tree) undid no resize in any of its three passes (``pl_flight_pass*.rpt``; run r14 undid 3 and 1): every resized cell found a site within 18 um with the unchanged cells making room. Hold at 60 ps on its extraction went from +0.001 to +0.002 ns in the first pass and stayed there; setup ended at +0.241 ns.

Run r15_cts's flight ECO also undid no resize (``cts_flight_pass*.rpt``). Its passes ended at setup +0.354, +0.348 and +0.373 ns and hold at 60 ps +0.008, +0.013 and +0.008 ns on their extractions. The third pass's reroute left one net over 0.6 ns on its extraction, which no later pass buffers.

Flight sign-off (r15_flight) and a fourth pass
----------------------------------------------

The flight sign-off of run r15_cts failed ``electrical`` on the 7 pins of net30719 at slow_1p08V_125C, worst 0.6278 ns against 0.6 ns, in both modes (``signoff_flight_summary.txt``: SIGNOFF FAIL, 29 checks passed, electrical failed). The net is an ``sg13g2_buf_2`` whose loads lie on both sides of the latency table's macro; the third pass's estimate crossed the macro, and the route goes round it (771 um). A fourth pass of the same script on the third pass's database (``cts_flight_pass4_trial.rpt``) buffered it beside its driver, rerouted 8 wires, and left no net over 0.6 ns, setup +0.376 ns and hold +0.013 ns at 60 ps on its extraction. The flow now runs four passes (``FLIGHT_SLEW_MARGIN`` = 10 15 15 15); no sign-off has judged them yet.
