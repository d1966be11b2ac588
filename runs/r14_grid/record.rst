r14: Metal5 core stripes, SRAM clocks on the register tree, SRAM output loads, flight setup repair
==================================================================================================

Run r14 rebuilt both revisions in one build folder with make, each stage redone when the content of its inputs changed, as the flow took four changes. Synthesis and floorplan inputs other than the grid are those of run r13, whose placement figures run r14 repeats.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages redone
   * - 9908e18
     - Metal5 stripes over the core, 1.0 um wide, VSS and VDD alternating every 26.46 um, half a row from the rails (``flow/floorplan/pdn.tcl``)
     - ``make signoff THREADS=8``: synthesis to the first base sign-off
   * - 8fd6667
     - SRAM clock pins taken off before the tree and hung on the register tree (``flow/cts/sram_clocks.tcl``)
     - clock tree onwards (the same make, restarted)
   * - 57775f9
     - a routed stage that buffers SRAM outputs over 80% of their 64 fF limit (``flow/route/loads.tcl``)
     - ``make final gds views THREADS=8``, then ``make base-signoff THREADS=6`` (r14_base)
   * - 1592ee0
     - setup repair in every flight pass (``eco/flight/eco.tcl``)
     - ``make flight-signoff THREADS=8`` (r14_flight), all three passes

Metal5 core stripes
-------------------

Stripes laid over the rails stopped pdngen::

    [WARNING PDN-0178] Remaining channel (20.1600, 1024.1600) - (2397.1200, 1039.7200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A stripe over a rail sits where the rail's stack to TopMetal1 must pass. Metal5 runs along the rows, so a stripe placed half a row from the rails crosses none of them and leaves every stack free: pdngen then builds the grid with the same 6,475 and 6,580 rail stacks as before and 961 and 1,010 more TopVia1 cuts. The floorplan check now requires Metal5 stripes of each supply over the standard cells at most 60 um apart; it passes on run r14 (28 VDD and 29 VSS stripe rows, widest gap 52.9 um) and fails on run r13's placed database (0 rows), in ``floorplan_targets.txt``.

Global route stays at overflow 0. Metal5's resource falls from 807,556 to 763,576 (5.4%) and its use rises from 27.7% to 29.1%. Detailed route took 35 minutes on 8 threads (54 in run r13). Static drop is 0.714 mV on VSS at the same place beside NP0 as in run r9 and 0.571 mV on VDD (0.533 mV in run r9), since the rails already took their current at every TopMetal1 stripe.

SRAM clock pins on the register tree
------------------------------------

The tree builder had put the ten SRAM clock pins on its macro tree with the clock gates, and clocked them from 0.035 ns before to 0.167 ns after the registers' mean at slow_1p08V_125C (run r9_route). ``detach_sram_clocks`` now takes them off clk_core before the tree is built, and ``attach_sram_clocks`` gives each a buffer of the leaf buffers' size (``sg13g2_buf_16``) beside the nearest register-tree leaf buffer whose input net has fewer than 8 loads, on that input net. The buffers stand 33 to 126 um from their pins. The builder's macro tree now has 168 sinks, the clock gates, against 178 in run r13 (CTS-0011).

- At the tree (placement estimate): SRAMs -0.061 to +0.048 ns from the register mean at slow_1p08V_125C; hold before repair -0.09 ns against -0.33 ns in run r13; setup after repair +0.11 ns against +0.08 ns.
- Final database: SRAMs -0.050 to +0.109 ns at slow_1p08V_125C and -0.028 to +0.080 ns at fast_1p32V_m40C.
- The clk_core registers now spread over 0.537 ns at slow_1p08V_125C (2.484 to 3.021 ns) against 0.389 ns (2.643 to 3.031 ns) in run r9: the latest arrive as before and the earliest 0.16 ns sooner. This stays open in the README.

SRAM output loads (run r14_first)
---------------------------------

The first base sign-off failed one check::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_bank_a.g_macros.u_ht1/A_DOUT[20] 66.71 fF (at most 64), u_bank_a.g_macros.u_ht1/A_DOUT[18] 66.41 fF (at most 64)

The capture flop of A_DOUT[20] stands at (1746, 168) um and the pin at (1524, 141) um, so 63.0 fF of the 66.7 fF is wire. The flow's own extraction gave the same figure before the repair on the routed database, and the repair left the net alone. On the useful-skew stage's database with its extraction, ``repair_design -cap_margin 20`` found 10 capacitance violations, inserted 4 buffers, and left both SRAM pins over their limit: it does not buffer a net that a macro drives. Run r13's routing of the same nets had stayed under 64 fF.

The new stage (``flow/route/loads.tcl``, between useful skew and the final database) reads the extraction, puts an ``sg13g2_buf_4`` just outside the macro halo in front of every SRAM output whose net exceeds 51.2 fF (80% of 64 fF) at slow_1p08V_125C with max RC, legalises, and reroutes only what changed. It buffered 10 nets, from 51.2 to 66.7 fF, and after the reroute the worst of those pins drives 10.2 fF (``loads.rpt``). Setup moved from +0.148 to +0.143 ns on the flow's extraction. The base sign-off then passed (r14_base).

Flight setup repair
-------------------

The first flight passes, at 57775f9, ended pass 2 at -0.174 ns of setup on the flow's extraction (from +0.246 ns). The worst path runs from ``u_timebase.now_grp[61]`` through the timestamp fan-out to ``u_pred_array.gen_die[17].u_predictor.key[3]``, where pass 1 had added ``fanout30945`` and pass 2 ``fanout31103`` and ``fanout31102`` (an ``sg13g2_buf_2`` driving 8 loads, 0.456 ns) in repairing transition, and where the capture clock arrives 0.29 ns before the launch clock. The transition repair does not look at setup. Pass 3 was stopped, and each pass now repairs setup to 0.15 ns after transition and before hold, by sizing and buffering, with buffer removal, gate cloning and pin swapping off so that no cell of the base goes. Pass 1 then gave its earlier result again (nothing under 0.15 ns on its estimate); pass 2 found 53 endpoints under the margin and resized 4 cells, and ended at +0.246 ns.

Flight revision (run r14_flight)
--------------------------------

Pass 3 ended at +0.257 ns of setup, +0.017 ns of hold with 60 ps and no net over 0.6 ns on the flow's extraction (``flight_pass3.rpt``). The flight sign-off gives SIGNOFF PASS, 29 checks (``signoff_flight_summary.txt``): setup +0.257 ns at slow_1p08V_125C with max RC, hold +0.017 ns at fast_1p32V_m40C with min RC and 60 ps, no pin over 0.6 ns, and the ``frozen`` check holds ports, logic, clock tree, pins and outline to the base. The ECO's own check (``flight_targets.rpt``) gives 334 cells added and 854 resized of 110,808 base instances (1.07%), none removed, 930 base cells moved by at most 15.35 um, no macro moved, and hold buffers at 1.16% of the standard-cell area; its broken copy fails on the move alone (``flight_targets_broken.rpt``). The passes undid 3 and 1 resizes where the rows were full. The flight revision has 111,135 cells (63.3%).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (r13_base, r13_flight)
     - r14 (r14_base, r14_flight)
   * - setup WNS, slow_1p08V_125C, max RC, sign-off
     - +0.070 ns base, +0.222 ns flight
     - +0.143 ns base, +0.257 ns flight
   * - hold WNS, fast_1p32V_m40C, min RC, sign-off
     - +0.017 ns at 40 ps, +0.014 ns flight at 60 ps
     - +0.029 ns at 40 ps, +0.017 ns flight at 60 ps
   * - Metal5 in the grid
     - ring and SRAMs
     - ring, SRAMs and core stripes every 26.46 um
   * - SRAM clock pins from the register mean, slow
     - -0.035 to +0.167 ns (run r9)
     - -0.050 to +0.109 ns
   * - clk_core register skew, slow / fast
     - 0.389 / 0.195 ns (run r9)
     - 0.537 / 0.214 ns
   * - static drop, VSS / VDD
     - 0.712 / 0.533 mV (run r9)
     - 0.714 / 0.571 mV
   * - cells (fillers aside), utilisation
     - 111,169, 63.3% base
     - 110,801, 63.0% base; 111,135 flight
   * - nets over 0.6 ns on the base (flow extraction)
     - 344
     - 345
   * - detailed route, 8 threads
     - 54 min
     - 35 min

Not run
-------

- The current flow from a clean checkout by one command; run r14 was built stage by stage as listed above.
- The kit's extra DRC rules on run r14's flight GDS. On the base GDS they find no marker (``drc_extra.txt``, 77 minutes on 6 threads).

Records
-------

``routed_small.png``, ``overflow_grt.rpt``, ``floorplan_targets.txt``, ``eco.rpt``, ``skew.rpt``, ``loads.rpt``, ``clocks_slow.rpt``, ``clocks_fast.rpt``, ``hold_histogram.rpt``, ``transition.rpt``, ``utilisation.rpt``, ``drop.rpt``, ``drop_vdd.png``, ``gate_checks.txt``, ``signoff_base_first_summary.txt`` (r14_first), ``signoff_base_summary.txt`` (r14_base), ``signoff_flight_summary.txt`` (r14_flight), ``worst_paths.rpt`` (both sign-offs), ``flight_pass1.rpt`` to ``flight_pass3.rpt``, ``flight_targets.rpt``, ``flight_targets_broken.rpt``, ``flight_hold_histogram.rpt``, ``flight_transition.rpt``, ``flight_utilisation.rpt``, ``drc_extra.txt``.
