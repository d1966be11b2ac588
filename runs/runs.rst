Runs
====

One row per run that decided something. Slack is at slow_1p08V_125C (setup) and fast_1p32V_m40C (hold) with the flow's constraints, ideal clocks and placement parasitics, 225 ps setup and 40 ps hold uncertainty, 5% derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilisation
   * - r0_trial32
     - RTL of 9f7b84f before the die count and predictor changes
     - placement (repair bounded)
     - -6.39
     - -5,784
     - 0.02
     - not probed
     - not run
     - 145,000 (synthesis, 32 dies)
     - 56% at the outline
   * - r1_place
     - 10116f2
     - placement (repair bounded)
     - -4.26
     - -2,157
     - 0.02
     - 0
     - not run
     - 84,028
     - 58.0%
   * - r1_place repeated
     - 10116f2
     - placement (repair bounded)
     - -4.26
     - -2,157
     - 0.02
     - not probed
     - not run
     - 84,028
     - 58.0%
   * - r2 (in r3_place)
     - da060b1, per-module mapping
     - placement (repair bounded)
     - -3.52
     - -2,503
     - 0.02
     - not probed
     - not run
     - 82,572 (synthesis)
     - not recorded
   * - r3_place
     - da060b1, per-module mapping without the generic ABC pass
     - placement (repair bounded)
     - -2.81
     - -275
     - 0.02
     - 0
     - not run
     - 96,741
     - 57.7%
   * - r4_place
     - 433e19b
     - placement
     - +0.08
     - 0
     - 0.03
     - 0
     - not run
     - 103,412
     - 57.8%
   * - r4 routed (in r5_route)
     - 9fa9df9 back end on r4_place
     - GDS, full sign-off (r4_full)
     - -1.76 (sign-off)
     - not recorded
     - -0.038 (sign-off)
     - 0
     - 0 (router)
     - 110,472
     - 62.9%
   * - r5_route
     - repair on r4's routes, one pass
     - GDS, full sign-off (r5_full, r5_record)
     - -1.41 (sign-off)
     - -115
     - +0.014 (sign-off)
     - 0
     - 2 (M2.b); 19,013 router markers
     - 110,590
     - 62.9%
   * - r6_route
     - f6091e2, second repair pass on r5
     - GDS, full sign-off (r6_full, recorded)
     - -0.91 (sign-off)
     - -23.9
     - +0.030 (flow extraction)
     - 0
     - 0
     - 110,660
     - 63.0%

   * - r7_route
     - 15cdaec, clean make signoff (estimates fitted to the extraction, trunk-sink buffers)
     - GDS, full sign-off (r7_full, recorded then)
     - -0.20 (sign-off); +0.06 at placement
     - -1.67
     - +0.027 (flow extraction)
     - 0
     - 0
     - 111,185
     - 63.3%
   * - r8_route
     - f076b1f, r7's build through detailed route, then the repair that reroutes only what it changed
     - GDS, full sign-off (r8_full, recorded)
     - -0.022 (sign-off)
     - -0.022
     - +0.017 (flow extraction)
     - 0
     - 0
     - 111,167
     - 63.3%
   * - r9_route
     - 2595823, r8's build through detailed route, the repair again, then useful skew on two refill registers
     - GDS, full sign-off (r9_full, recorded), SIGNOFF PASS
     - +0.070 (sign-off)
     - 0
     - +0.017 (sign-off)
     - 0
     - 0
     - 111,169
     - 63.3%
   * - r10_flight
     - 9a95469, flight ECO in two passes on r9's final database
     - flight GDS, full flight sign-off (r10_full, recorded), SIGNOFF FAIL on transition (12 pins, worst 0.644 ns)
     - +0.082 (flow extraction)
     - 0
     - +0.009 at 60 ps (flow extraction)
     - 0
     - 0
     - 111,500
     - 63.5%
   * - r11_flight
     - deb9654, r10's first pass, second pass with nets left over 0.6 ns buffered
     - flight GDS, full flight sign-off (r11_full, recorded), transition 0.6018 ns on 1 net
     - +0.070 (flow extraction)
     - 0
     - +0.010 at 60 ps (flow extraction)
     - 0
     - 0
     - 111,509
     - 63.5%
   * - r12_flight
     - eaa7cbf, r11's two passes, third pass buffering the net left over 0.6 ns
     - flight GDS, full flight sign-off (r12_full, recorded), SIGNOFF PASS
     - +0.075 (flow extraction)
     - 0
     - +0.014 at 60 ps (flow extraction)
     - 0
     - 0
     - 111,527
     - 63.5%
   * - r13_rebuild
     - 5c827b6, ``make signoff`` from a clean checkout: both revisions, no stage kept
     - base and flight GDS, both sign-offs (r13_base, r13_flight, recorded), SIGNOFF PASS for both
     - +0.070 base, +0.222 flight (sign-off)
     - 0
     - +0.017 base at 40 ps, +0.014 flight at 60 ps (sign-off)
     - 0
     - 0
     - 111,169 base, 111,527 flight
     - 63.3%, 63.5%
   * - r14_first
     - 8fd6667 on 9908e18's placement: Metal5 core stripes, SRAM clock pins on the register tree
     - base GDS, full base sign-off (r14_first, recorded then replaced), SIGNOFF FAIL on electrical (2 SRAM pins at 66.7 and 66.4 fF against 64 fF)
     - +0.148 (flow extraction)
     - 0
     - +0.029 at 40 ps (flow extraction)
     - 0
     - 0
     - 110,791
     - 63.0%
   * - r14_grid
     - 57775f9 base (SRAM output load stage), 1592ee0 flight (setup repair in every pass)
     - base and flight GDS, both sign-offs (r14_base, r14_flight, recorded), SIGNOFF PASS for both
     - +0.143 base, +0.257 flight (sign-off)
     - 0
     - +0.029 base at 40 ps, +0.017 flight at 60 ps (sign-off)
     - 0
     - 0
     - 110,801 base, 111,135 flight
     - 63.0%, 63.3%
   * - r15_pl
     - 0580a1c: RTL of d355cf8, macros with their pin line on a track, SRAM flops beside their pins, placement padding, the repair's reroute without SRAM and port nets; run r14's clock tree
     - SRAM load stage, then the flight ECO's three passes (development build, stage by stage)
     - +0.114 (flow extraction)
     - 0
     - +0.021 at 40 ps (flow extraction)
     - 0
     - 0
     - not counted
     - 57.9% placed
   * - r15_cts
     - 4683426 (planned clock tree, guides before the repair's reroute) on r15_pl's placement; views of 162911e
     - base GDS and views, base sign-off: every design check passed and record failed on run r14's figures; again with --record (r15_base)
     - +0.184 (sign-off)
     - 0
     - +0.015 at 40 ps (sign-off)
     - 0
     - 0
     - 108,484
     - 60.9%
   * - r16
     - 5888683, clean clone, ``make signoff THREADS=8 RECORD=--record`` (release run)
     - both revisions to GDS, views and sign-off (r16_base, r16_flight, recorded), SIGNOFF PASS for both; release sign-offs at 2b2cf27 on this build (r16_release_base, r16_release_flight), SIGNOFF PASS for both
     - +0.184 base, +0.376 flight (sign-off)
     - 0
     - +0.015 base at 40 ps, +0.007 flight at 60 ps (sign-off)
     - 0
     - 0
     - 108,484 base, 108,831 flight
     - 60.9%, 61.1%
   * - r17
     - d5ddcda, clean clone, ``make signoff THREADS=8 RECORD=--record``; refill order by an age matrix
     - detailed route, stopped in the repair on extracted parasitics: clk_core scan chains 12.0% longer than clk_host's (record r17)
     - +0.05 (placement), +0.11 (global route)
     - 0
     - +0.03 at 40 ps (placement)
     - 0
     - 0
     - 104,999 placed
     - 58.7% placed
   * - r18
     - 185a61f, clean clone, ``make signoff THREADS=8 RECORD=--record``; refill order in batches of a 3-bit count
     - both revisions to GDS, views and sign-off (r18_base, r18_flight, recorded), SIGNOFF PASS for both (29 and 30 checks); 4 hours 27 minutes on 8 threads beside other runs. Record renewed on this build (r18_record_base, r18_record_flight) and release sign-offs at c144fe2 (r18_release_base, r18_release_flight): SIGNOFF PASS for all four
     - +0.280 base, +0.335 flight (sign-off)
     - 0
     - +0.028 base at 40 ps, +0.017 flight at 60 ps (sign-off)
     - 0
     - 0
     - 111,208 base, 111,592 flight
     - 61.7%, 62.0%
