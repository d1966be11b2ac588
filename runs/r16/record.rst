r16: release run, both revisions from one command on a clean checkout
=====================================================================

Run r16 is ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 5888683 with ``build/`` a link to an empty folder under /var/cache. It built the base revision from the RTL to its views, signed it off (r16_base), ran the flight ECO's four passes on the base's final database, built the flight revision's views and signed it off (r16_flight), and renewed ``runs/signoff.csv``. The release sign-offs of both configurations (``signoff run --release``: r16_release_base, r16_release_flight) ran on this build at commit 2b2cf27, whose flow, views and sign-off configurations are the release commit's. The measurements that ``make signoff`` does not take (the global-route measurements, the congestion map and both layout pictures: the steps of ``make record-run``) then ran on the same build, ``flow/report/record_run.sh`` copied the reports listed at the end into this folder, and the two sign-off runs of ``make drc-extra`` were made on the same GDS.

Verdicts
--------

- r16_base: SIGNOFF PASS, 29 checks passed (``signoff_base_summary.txt``).
- r16_flight: SIGNOFF PASS, 30 checks passed (``signoff_flight_summary.txt``).
- Release sign-offs: SIGNOFF PASS for both (r16_release_base: 30 checks passed; r16_release_flight: 31 checks passed; ``runs/r16/release_base_summary.txt``, ``runs/r16/release_flight_summary.txt``).
- Extra DRC rules: the drc check with the kit's extra rules passes on the base GDS (87 minutes on 4 threads) and on the flight GDS (85 minutes on 7 threads) of run r16 (``runs/r16/drc_extra_base.txt``, ``runs/r16/drc_extra_flight.txt``); the density rules are not checked by that run.

Reproducibility
---------------

The base build equals run r15_cts's (built stage by stage at 4 to 8 threads on the flow of 4683426 and 162911e) byte for byte in its DEF, final database and netlist: placement and everything before the router gave the same result at 4 and 8 threads, and the router ran at 8 threads in both. The committed base views were therefore already equal to the rebuilt ones. The first build of this run (same flow, commit de95fe6, stopped once the base's final database and GDS were written) wrote a GDS that differed from run r15_cts's only in its library and structure dates (3,258 bytes); from 5888683 the GDS is written without them, and a second GDS written from that first build's database has the same sha256 as this run's (``09a3e61f680f9043...``). The flight revision's views differ from the committed ones of run r15_cts's three-pass flight ECO; they were copied from this build into ``views/flight`` and committed (0dd7d77, the copy that ``make flight-views-commit`` makes) before its flight sign-off read them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r16_base)
     - Flight (r16_flight)
   * - Worst setup slack, slow_1p08V_125C, max RC
     - +0.184 ns (u_admit.adm_hot[1] to u_refill.start_tag[4])
     - +0.376 ns
   * - Worst hold slack, fast_1p32V_m40C, min RC
     - +0.015 ns at 40 ps (cmd_data[124] to its port register)
     - +0.007 ns at 60 ps
   * - Shift-mode setup, slow_1p08V_125C
     - +28.39 ns
     - +28.38 ns
   * - Cells without fillers, utilisation
     - 108,484, 60.9%
     - 108,831, 61.1%
   * - Power at the bench workload, typ_1p20V_25C
     - 90.85 mW, clock network 27.67 mW
     - 90.96 mW, clock network 27.68 mW
   * - Static drop, worst rail
     - 0.067% (0.81 mV, VSS)
     - 0.066% (0.79 mV)
   * - Wire length
     - 5,815,020 um, 763,784 vias
     - 5,817,957 um, 765,725 vias

Worst paths of every mode, corner and check are in ``worst_paths_base.rpt`` and ``worst_paths_flight.rpt`` (``flow/measure/signoff_paths.sh`` on each sign-off's timing reports).

Pins on the routing grid
------------------------

All 323 port pins lie on a track of their layer, and all 2,180 SRAM signal pins have their centre on a 0.42 um horizontal track (16 also on a 0.48 um Metal2 column; the 5 nm grid of the SRAM pins allows no more). DRT-1010 messages: detailed route 0, repair 0, useful skew 0, SRAM loads 0 (``drt1010.txt``, ``final_sram_pins.rpt``).

SRAM flops beside their pins
----------------------------

613 flops placed before global placement (``sram_flops_placed.rpt``). Longest distance from an SRAM pin to its flop on the final database (``final_sram_pins.rpt``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Capture flops, longest
     - Launch flops, longest
   * - HT0
     - 64, 47.5 um
     - 75, 540.7 um
   * - HT1
     - 64, 44.4 um
     - 75, 524.9 um
   * - HT2
     - 24, 44.5 um
     - 75, 484.4 um
   * - HT3
     - 16, 44.5 um
     - 75, 468.6 um
   * - LT
     - 64, 56.5 um
     - 52, 81.0 um
   * - NP0
     - 11, 41.1 um
     - 29, 303.8 um
   * - NP1
     - 11, 37.1 um
     - 29, 287.5 um

The SRAM load stage found no net to buffer; the largest SRAM output net of each macro at slow_1p08V_125C with max RC is 13.3 fF (HT0), 13.3 fF (HT1), 12.1 fF (HT2), 10.5 fF (HT3), 17.8 fF (LT), 16.0 fF (NP0) and 17.6 fF (NP1) against the 64 fF limit (``loads.rpt``).

Room for the ECO
----------------

Densest 40 x 20 um window of the base's final database 0.947, 1,800 windows over 0.90 and 30,041 over 0.80 of 658,067 (``final_density.rpt``, ``final_density.png``); at global route 0.947 with 1,776 windows over 0.90 (``grt_density.rpt``). The flight revision: densest window 0.947, 1,882 windows over 0.90 and 32,369 over 0.80 (``flight_final_density.rpt``). The flight ECO's passes undid no resizes (``flight_pass1.rpt`` to ``flight_pass4.rpt``).

Congestion at global route
--------------------------

The global route of run r16 ends with overflow 0. Metal2 carries 57.9% of its capacity after the 0.65 adjustment (about 4 tracks a 7.2 um gcell), Metal3 57.5%, Metal4 27.0% and Metal5 27.5%; 5.9% of the 21.6 um tiles exceed 90% on Metal2 and 2.9% on Metal3, none exceeds 100%. The fullest tiles lie in the array between bank A and the pointer row, in the 40 um gap between NP0 and NP1 (Metal2 at 100% in a column at x 778 to 799 um, where the two macros' shared launch flops stand) and on Metal3 at x 1,685 to 1,706 um; bank B's channel, the pin edges and the channel mouths stay well below that. The per-gcell sums of capacity, demand and overflow equal the router's own table on every layer (``grt_congestion.rpt``, ``grt_congestion.png``, and the router's own table in ``grt_congestion_summary.rpt``).

Clock tree
----------

On the flow's extraction of the final database (``final_clocks_slow.rpt``, ``final_clocks_fast.rpt``, ``final_clock_tree_slow.rpt``), insertion midway between early and late arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion min / mean / max, slow_1p08V_125C
     - Skew slow / fast
     - Buffers (trunk / leaf)
   * - clk_core registers (9,075 pins)
     - 1.715 / 1.819 / 1.976 ns
     - 0.260 / 0.135 ns
     - 2,199 (574 / 1,625), 168 clock gates
   * - clk_core SRAM clock pins (10)
     - 1.779 / 1.833 / 1.885 ns
     - -0.040 to +0.066 ns from the register mean (slow), -0.022 to +0.031 ns (fast)
     -
   * - clk_host registers (1,174 pins)
     - 1.452 / 1.541 / 1.692 ns
     - 0.240 ns slow
     - 368 (80 / 288), 8 clock gates

The clock trees take 26.6 mW, 10.6% of the block's power at the flow's default activity at slow_1p08V_125C; sign-off's clock network power at the bench workload is 27.7 mW of 90.9 mW. Every clock pin meets 150 ps at typ_1p20V_25C (worst 81.7 ps, r16_base). ``sg13g2_buf_16`` still makes 1,205 of clk_core's 2,199 buffers, under the clock gates.

Hold, transitions and the flight ECO
------------------------------------

Hold histogram of the base's final database at fast_1p32V_m40C (``final_hold_histogram_fast.rpt``): at 40 ps, 34,688 endpoints, worst +0.028 ns, 15 under 40 ps of slack; at 60 ps, worst +0.008 ns. The flight revision at 60 ps: 34,688 endpoints, worst +0.013 ns, 1 under 20 ps and 32 from 20 to 40 ps of slack (``flight_final_hold_histogram_fast.rpt``).

Transitions at slow_1p08V_125C: the base has 297 nets over 0.6 ns and none over 1.0 ns (``final_transition_slow.rpt``); the flight revision has none over 0.6 ns (``flight_final_transition_slow.rpt``).

The flight ECO (``flight_pass1.rpt`` to ``flight_pass4.rpt``, ``flight_targets.rpt``):

- Pass 1, on the base's final database: 297 nets over 0.6 ns at the start, 3 at the end; 237 cells added and 979 added, resized or moved; 2,214 wires routed again; setup +0.184 to +0.354 ns, hold at 60 ps +0.008 to +0.008 ns; 0 DRC and 0 antenna violations.
- Pass 2: the 3 nets left over 0.6 ns buffered beside their drivers; 69 cells added, 380 touched, 956 wires; setup +0.348 ns, hold +0.013 ns, no net over.
- Pass 3: 8 cells added, 22 touched, 52 wires; setup +0.373 ns, hold +0.008 ns; its reroute left 1 net over 0.6 ns.
- Pass 4: that net buffered; 4 cells added, 5 touched, 8 wires; setup +0.376 ns, hold +0.013 ns, no net over.
- No pass undid a resize. The ECO added 347 cells and resized 808 of 108,491 base instances (1.06%), moved 312 base cells (farthest 8.16 um), removed none and moved no macro; hold buffers are 0.80% of the standard-cell area (``flight_targets.rpt``; ``flight_targets_broken.rpt`` shows the check failing on a copy with one cell moved 25 um).
- The flight build at 8 threads equals a 4-thread build of the same flow on the same base database byte for byte (its final database and all six committed views).

Repair on the routed database
-----------------------------

One pass at 0.15 ns with the guides loaded before the incremental route: setup -0.040 ns before, +0.184 ns after at slow_1p08V_125C, hold +0.028 ns at fast_1p32V_m40C, 21 cells added, 80 cells added, resized or moved, 158 nets routed again, 0 DRC and 0 antenna violations (``eco.rpt``). The useful-skew stage and the SRAM load stage found nothing to do (``skew.rpt``, ``loads.rpt``).

Timing models
-------------

``make model-check``: each Liberty model against flat timing of the routed block, 1,248 arcs a corner, largest difference 0.14 ps (fast), within the 2 ps tolerance at every corner (``model_check_slow.rpt``, ``model_check_typ.rpt``, ``model_check_fast.rpt``); ``make model-check-broken`` fails on a copy with one arc moved, as it must.

Gate-level checks
-----------------

On both final netlists: the scan flush passes on all 8 chains (7 of 1,295 flops on clk_core, 1 of 1,174 on clk_host), the four-state reset check passes (no control output unknown two synchroniser edges after reset, ``cmd_ready`` and ``cpl_ready`` low for the 260-cycle table write), and each broken copy fails as expected (``scan.rpt``).

Files
-----

FILES
