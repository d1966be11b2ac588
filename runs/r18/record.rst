r18: the batch-order refill RTL, both revisions from one command on a clean checkout
==================================================================================

Run r18 is ``make signoff THREADS=8 RECORD=--record`` from a clean clone of commit 185a61f with ``build/`` a link to an empty folder under /var/cache, 4 hours 27 minutes on 8 threads. It built the base revision from the RTL to its views and signed it off (r18_base), ran the flight ECO's four passes on the base's final database, built the flight revision's views and signed it off (r18_flight), and renewed ``runs/signoff.csv``. The committed views of release 1.0 were those of the previous RTL, so each revision's views were copied from this build into the checkout before its sign-off read them and committed as the same files (92b709a base, a7d8b99 flight). Sign-off runs of this build later renewed the record from the current bench and gave the release sign-offs (Verdicts). The measurements that ``make signoff`` does not take (``make record-run RECORD_RUN=r18``) then ran on the same build.

Verdicts
--------

- r18_base: SIGNOFF PASS, 29 checks passed (``signoff_base_summary.txt``).
- r18_flight: SIGNOFF PASS, 30 checks passed (``signoff_flight_summary.txt``).
- Release sign-off of the base at 19fb81f: 30 checks passed, record failed on the bench figures of the later late_refill cases (late_held_worst 8 and late_held_pairs 32 against 10 and 42 recorded by this run's bench of 185a61f) (``release_base_19fb81f_summary.txt``).
- r18_record_base, ``signoff run --record`` of the base on this build at 7d885ee (the held-command check's ready cycle then taking a completion only at the in-flight limit): SIGNOFF PASS, 29 checks; late_held_worst 8, late_held_pairs 33 (``record_base_7d885ee_summary.txt``). A flight record run at cfb6ccd failed the design check alone (13 bench runs, at most 12), so the refill order cases moved into the late_refill run (c3353e0); an earlier flight record run at 7d885ee was stopped by the machine's memory limit.
- r18_record_flight, ``signoff run --record`` of the flight revision at ee8cda7: SIGNOFF PASS, 30 checks (``record_flight_ee8cda7_summary.txt``).
- Release sign-off of the base at ee8cda7: SIGNOFF PASS, 31 checks (``release_base_ee8cda7_summary.txt``).
- r18_release_base and r18_release_flight, ``signoff run --release`` of both configurations at c144fe2: SIGNOFF PASS, 31 and 32 checks; mutants 30 of 30 and 19 of 20 in control logic by the main bench alone in each, survivor 109 (``copy1_ok`` stuck at 1, caught by the upset bench in r18_base); coverage by the main bench alone 99.7% of lines and 98.8% of branches (``release_base_summary.txt``, ``release_flight_summary.txt``). The same again at a54034a, the commit that declares release 1.1: SIGNOFF PASS, 31 and 32 checks (``release_base_a54034a_summary.txt``, ``release_flight_a54034a_summary.txt``).
- The kit's extra DRC rules (``make drc-extra``) pass on the base GDS (110 minutes on 4 threads) and on the flight GDS (134 minutes on 4 threads) of run r18 (``drc_extra_base.txt``, ``drc_extra_flight.txt``); the density rules are not checked by either.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r18_base)
     - Flight (r18_flight)
   * - Worst setup slack, slow_1p08V_125C, max RC
     - +0.280 ns (u_timebase.now_grp[33] to a predictor look-ahead key)
     - +0.335 ns
   * - Worst hold slack, fast_1p32V_m40C, min RC
     - +0.028 ns at 40 ps (cmd_data[46] to its port register)
     - +0.017 ns at 60 ps
   * - Shift-mode setup, slow_1p08V_125C
     - +28.40 ns
     - +28.41 ns
   * - Cells without fillers, utilisation
     - 111,208, 61.7%
     - 111,592, 62.0%
   * - Power at the bench workload, typ_1p20V_25C
     - 96.63 mW
     - 96.78 mW
   * - Static drop, worst rail
     - 0.045% (0.54 mV, VDD)
     - 0.046% (0.56 mV, VDD)
   * - Scan chains
     - 7 of 1,301 to 1,302 flops on clk_core, 1 of 1,174 on clk_host, spread 9.8% (``scan.rpt``)
     - the base's

Worst paths of every mode, corner and check are in ``worst_paths_base.rpt`` and ``worst_paths_flight.rpt`` (``flow/measure/signoff_paths.sh`` on each sign-off's timing reports).

Layout stages
-------------

- Placement: setup +0.09 ns at slow_1p08V_125C and hold +0.03 ns at fast_1p32V_m40C with the flow's constraints, ideal clocks and placement parasitics (run r17's age matrix: +0.05 and +0.03).
- Global route: overflow 0; Metal2 57.9%, Metal3 58.0%, Metal4 26.2% and Metal5 29.5% of their capacity used (``grt_overflow.rpt``, ``grt_congestion.rpt``, ``grt_congestion.png``); +0.07 ns setup and 0.00 ns hold after the global-route repair.
- Detailed route: 0 violations, 0 antenna violations; 0 DRT-1010 messages in detailed route, repair, useful skew and SRAM load stage.
- Repair on extracted parasitics: +0.28 ns setup, +0.03 ns hold (flow extraction).
- Pins: all 323 port pins on a track of their layer; all 2,180 SRAM signal pins on a 0.42 um horizontal track (``final_sram_pins.rpt``). SRAM load stage: no net to buffer, largest SRAM output net 20.8 fF (NP1) against 64 fF (``loads.rpt``).
- Clock tree (flow extraction, slow_1p08V_125C): clk_core registers 1.737 / 1.851 / 2.049 ns insertion (min / mean / max), skew 0.313 ns; SRAM clock pins -0.068 to +0.069 ns from the register mean; 2,232 clk_core buffers, 1,205 of them ``sg13g2_buf_16`` (``final_clocks_slow.rpt``, ``final_clock_tree_slow.rpt``).

The flight ECO
--------------

- Pass 1, on the base's final database: 328 nets over 0.6 ns at the start, 4 at the end; 240 cells added and 1,031 added, resized or moved; 2,327 wires routed again; setup +0.280 to +0.305 ns and hold at 60 ps +0.011 to +0.004 ns (flow extraction); 0 DRC and 0 antenna violations.
- Pass 2: the 4 nets left over 0.6 ns buffered beside their drivers; 79 cells added, 361 touched, 950 wires; setup +0.283 ns, hold +0.017 ns, 1 net over.
- Pass 3: the last net buffered; 16 cells added, 41 touched, 98 wires; setup +0.337 ns, hold +0.021 ns, no net over.
- Pass 4: 2 cells added, 17 touched, 31 wires; setup +0.238 ns, hold +0.022 ns, no net over (``flight_pass1.rpt`` to ``flight_pass4.rpt``).
- Targets (``flight_targets.rpt``): 384 added and 917 resized of 111,215 base instances (1.17%, under 3%), none removed, 299 moved, the farthest 17.22 um (at most 20 um), no macro moved, hold buffers 0.78% of the standard-cell area (under 8%); the broken copy with one cell moved 25 um fails on the move alone (``flight_targets_broken.rpt``).

Bench
-----

The bench of 185a61f passes every run in r18_base's bench check, with ``late_refill`` among them. The round-robin RTL fails the late_refill run of 185a61f's bench (644 pairs judged, worst 29 cycles, 59 failed checks). The later bench moves the case round every die, adds late commands behind a backlog, takes a completion into a command's ready cycle only while its die is at the in-flight limit (7d885ee), and ends the run with refill order cases of list heads in successive batches (c3353e0), which catch mutant 25 (die 18's rank-1 compare with bit 1 stuck at 0). With it, the held-command check judged 33 pairs, the worst admitted 8 cycles after the late one was ready, against the bound of 432 cycles (r18_record_base, r18_release_base); make refill-broken fails with die 0's late command held 471 cycles.
