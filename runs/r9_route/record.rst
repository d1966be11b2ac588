r9_route: useful skew on two refill registers, base sign-off passes
===================================================================

Run r9 took run r8's build folder at 2595823 and ran ``make gds THREADS=8``, then ``make base-signoff THREADS=8 RECORD=--record`` (run r9_full). The stamps of synthesis to detailed route matched, so make kept them. The repair on the routed database was redone, since its reroute now lives in ``flow/route/eco_route.tcl``; it gave run r8's figures again (66 cells added, 244 added, resized or moved, 1,708 wires, -0.022 ns). The new useful-skew stage, the final database, GDS, hand-off views, measurements, gate-level checks and sign-off followed.

Cause and fix
-------------

Run r8 missed setup by 0.022 ns on ``u_refill.start_tag[1]`` and by 0.0004 ns on ``u_refill.start_entry[1]``, both fed from the list counts through the refill's round-robin choice. The repair had no move left for them, while the two registers' fan-out had 4.8 and 5.8 ns of setup slack and their inputs 0.2 to 0.3 ns of hold slack. ``flow/route/skew.tcl`` reads the extraction of the repaired database, takes every register endpoint under 0.05 ns at slow_1p08V_125C whose fan-out and input hold have room (hold keeps 0.10 ns at fast_1p32V_m40C), and moves its clock pin to a buffer of its own on the leaf net. Then it reroutes what changed and extracts again.

The stage's report (``skew.rpt``)::

    u_refill.start_tag[1]$_DFF_P_/D     -0.022  on clknet_leaf_216_clk_core_regs: needs 0.072 ns, fan-out 4.849, hold 0.205
    u_refill.start_entry[1]$_DFF_P_/D   -0.000  on clknet_leaf_250_clk_core_regs: needs 0.050 ns, fan-out 5.789, hold 0.291
    Reroute: 2 cells added, 5 added, resized or moved, 1339 wires removed; 0 DRC violations, 0 antenna violations
      after extraction: u_refill.start_tag[1]     input 0.070 ns, fan-out 4.739 ns, hold 0.159 ns
      after extraction: u_refill.start_entry[1]   input 0.102 ns, fan-out 5.671 ns, hold 0.242 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r8_route
     - r9_route
   * - setup WNS at slow_1p08V_125C, sign-off (max RC)
     - -0.022 ns, 2 endpoints
     - +0.070 ns
   * - hold WNS at fast_1p32V_m40C, sign-off
     - +0.017 ns
     - +0.017 ns
   * - hold at 60 ps, fast, flow extraction
     - 1 endpoint negative, -0.003 ns
     - 1 endpoint negative, -0.003 ns
   * - nets over 0.6 ns / 1.0 ns, slow, max RC
     - 344 / 0
     - 344 / 0
   * - cells (fillers aside), utilisation
     - 111,167, 63.3%
     - 111,169, 63.3%
   * - clock skew, clk_core registers, slow / fast
     - 0.389 / 0.195 ns
     - 0.389 / 0.195 ns
   * - static drop, worst rail
     - 0.71 mV (0.06%, VSS)
     - 0.71 mV (0.06%, VSS)
   * - power, sign-off
     - 110.75 mW
     - 110.75 mW

The tool's verdict: ``SIGNOFF PASS batroun_dau: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``. The lock check is not applicable in a build folder outside the project's checkout, and the run renewed ``runs/signoff.csv``. The kit's extra DRC rules were not run (``decks.extra_rules`` is false), and 2 of 32,595 compare points of the RTL check rest on 20,000 random cycles, as the tool notes.

Files
-----

``routed_small.png``, ``worst_paths.rpt``, ``signoff_summary.txt``, ``drop.rpt``, ``drop_vdd.png``, ``clocks_slow.rpt``, ``clocks_fast.rpt``, ``hold_histogram.rpt``, ``transition.rpt``, ``utilisation.rpt``, ``eco.rpt``, ``skew.rpt``, ``overflow_grt.rpt`` (run r7's global route, which r9 keeps), ``gate_checks.txt``.
