r6_route: second repair pass with sign-off's corners
====================================================

Run r6 took run r5's repaired database through one more pass of the repair on extracted parasitics, with the fixes that r5 called for: each corner's SPEF scaled as sign-off scales it (capacitance times 1.12 at slow, 0.88 at fast), a setup margin of 0.20 ns, and the database written before the last extraction. It was made with ``make -o build/flow_r6/route.odb gds FLOW_DIR=build/flow_r6 ECO_SETUP_MARGIN=0.20 THREADS=8`` on a copy of r5 whose ``route.odb`` is r5's ``eco.odb``, at commit f6091e2, in 45 minutes. We ran ``signoff run`` in full on it, both modes and every corner, with ``--record`` (run r6_full), and the own measurements and gate-level checks.

The committed flow runs the two passes in one stage (``ECO_SETUP_MARGIN := 0.10 0.20``). Its first pass reads the scaled SPEF, where r5's read the unscaled one, so a clean build would not give r6's database cell for cell; a clean ``make signoff`` has not been run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5_route
     - r6_route
   * - setup WNS at slow_1p08V_125C, sign-off (max RC)
     - -1.41 ns, 363 endpoints, TNS -115 ns
     - -0.91 ns, 141 endpoints, TNS -23.9 ns
   * - setup WNS, flow extraction
     - -0.89 ns (unscaled)
     - -0.91 ns (max RC)
   * - hold WNS at fast_1p32V_m40C, 40 ps, flow extraction
     - +0.031 ns
     - +0.030 ns
   * - hold at 60 ps, flow extraction
     - 0 negative, worst +0.011 ns
     - 0 negative, worst +0.010 ns
   * - pins over their slew limit, sign-off slow (max RC)
     - 109
     - 37
   * - pins over their capacitance limit, sign-off
     - 4 at slow (LT port A)
     - 0
   * - router markers, sign-off routing check
     - 19,013
     - 0
   * - cells (fillers aside), utilisation
     - 110,590, 62.9%
     - 110,660, 63.0%
   * - clock insertion, clk_core, slow (min / mean / max)
     - 2.604 / 2.777 / 2.958 ns
     - 2.652 / 2.826 / 3.013 ns
   * - clock skew, clk_core registers, slow / fast
     - 0.354 / 0.219 ns
     - 0.361 / 0.203 ns
   * - SRAM clock pins against the register mean, slow
     - +0.017 to +0.141 ns
     - +0.013 to +0.135 ns
   * - clock skew, clk_host, slow / fast
     - 0.204 / 0.100 ns
     - 0.219 / 0.097 ns
   * - nets over 0.6 ns / 1.0 ns, slow, flow extraction
     - 393 / 9 (unscaled)
     - 591 / 6 (max RC)
   * - static drop, worst rail
     - 0.80 mV (0.07%)
     - 0.80 mV (0.07%)

The tool's own lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.90679 ns (at least 0), u_admit.adm_hot[18]$_DFF_PN0_/Q to u_refill.start_tag[5]$_DFF_P_/D; 141 of 21073 endpoints miss, by 23.86 ns in all
   fail slew/func/slow_1p08V_125C: 37 pins over; worst u_np.u_np1/A_DIN[10] 1.134 ns (at most 0.5952), _148749_/A 1.457 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 234.63 ps (at most 150), u_bank_b.word_q[102]$_DFF_P_/CLK; 1 of 10241 pins over

Diagnosis
---------

With the extraction matched to sign-off, the flow's slack and sign-off's agree (-0.91 ns both). The repair reached its 0.20 ns margin on the routed wires, and the full reroute that follows took the worst path back to -0.91 ns: the refill's round-robin choice (``adm_hot`` through ``entry_free``, the request vector and the 24-way tag select into ``start_tag``) runs across the predictor array, and each reroute moves its detours. Repairs alone do not close it; the choice wants a register stage or a placement that keeps the refill beside the array's centre.

The slew failures are SRAM data inputs (the next-pointer store and the latency table) whose pin limit at slow is 0.595 ns, under the 1.0 ns of the core nets, and a few long nets; the clock pin is one leaf of the register tree beside bank B.

Files
-----

``routed_small.png``, ``congestion_grt.rpt`` (r4's global route, which r6 keeps), ``worst_paths.rpt``, ``drop.rpt``, ``drop_vdd.png``, ``clocks.rpt``, ``hold_histogram.rpt``, ``utilisation.rpt``, ``transition.rpt``, ``eco.rpt``, ``signoff_summary.txt``.
