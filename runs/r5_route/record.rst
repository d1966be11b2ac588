r5_route: first routed database and full sign-off
=================================================

Run r4 (``build/flow``, commit 433e19b for synthesis and placement) went on through the clock tree, global route, detailed route and GDS with the back-end scripts of commit 9fa9df9, in 1 hour on 8 threads. Its global-route script was edited once more after the stage ran, so its stamp no longer matches the committed file. A full sign-off on that database (run r4_full) found -1.76 ns setup at the slow corner. Run r5 took r4's routed database through the repair on extracted parasitics (one pass, setup margin 0.10 ns, ``make -o build/flow_r5/route.odb gds``), with the extraction still unscaled by corner and the database written after the last extraction. We ran ``signoff run`` in full on it, both modes and every corner (run r5_full), and once more with ``--record`` (run r5_record).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4, routed
     - r5, after the repair
   * - cells (fillers aside)
     - 110,472
     - 110,590
   * - utilisation, cells and macros over the core
     - 62.9%
     - 62.9%
   * - clock insertion, clk_core, slow, extracted (min / mean / max)
     - 2.597 / 2.776 / 2.959 ns
     - 2.604 / 2.777 / 2.958 ns
   * - clock skew over the registers, clk_core, slow / fast
     - 0.362 / 0.217 ns
     - 0.354 / 0.219 ns
   * - SRAM clock pins against the register mean, slow
     - +0.014 to +0.134 ns
     - +0.017 to +0.141 ns
   * - clock skew, clk_host, slow / fast
     - 0.206 / 0.101 ns
     - 0.204 / 0.100 ns
   * - global-route overflow
     - 0
     - 0 (routes of r4)
   * - detailed-route DRC, router's count
     - 0, 1 antenna violation
     - 0, 0 antenna violations
   * - setup WNS at slow_1p08V_125C, flow extraction (unscaled)
     - -1.14 ns
     - -0.89 ns, 132 endpoints
   * - setup WNS at slow_1p08V_125C, sign-off (max RC)
     - -1.76 ns, 77 endpoints
     - -1.41 ns, 363 endpoints, TNS -115 ns
   * - hold WNS at fast_1p32V_m40C, sign-off
     - -0.038 ns, 1 endpoint
     - +0.014 ns
   * - hold at 60 ps uncertainty, flow extraction
     - 14 endpoints negative, worst -0.039 ns
     - 0 negative, worst +0.011 ns
   * - nets over 0.6 ns / 1.0 ns, slow, flow extraction
     - 447 / 9
     - 393 / 9
   * - pins over the slew limit, sign-off slow (max RC)
     - 130
     - 109
   * - static IR drop, sign-off
     - passed
     - 0.07% (0.80 mV)
   * - power, sign-off workload
     - not recorded
     - 109.6 mW
   * - DRC (kit deck without the extra rules)
     - not finished
     - 2 markers (M2.b)

Sign-off of r5 passes lock, design, bench, coverage, mutants, gatesim, size (89,017 logic cells), structure, crossings, equiv, rtl, placement, macros, grid, antenna, power, ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals. It fails slack (setup), electrical, clocks (one pin), routing and drc; each is a row in signoff/pending.

The tool's own lines:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.4076 ns (at least 0), u_admit.adm_hot[19]$_DFF_PN0_/Q to u_refill.start_tag[5]$_DFF_P_/D; 363 of 21073 endpoints miss
   fail rules/Min_Area/Metal2: 15678 in .../routing/violations.txt
   fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
   fail slew/typ_1p20V_25C: 230.49 ps (at most 150), u_bank_b.word_q[102]$_DFF_P_/CLK; 1 of 10241 pins over

Diagnosis
---------

- Setup. Placement and global route estimate wires with the platform's correlated RC and 2 ohm a via cut. The technology LEF has 20 ohm a cut, and sign-off times the slow corner with its capacitance scaled by 1.12 (max RC). The long paths from the admission register to the refill choice and from the append register to the list heads lost 1.2 to 1.8 ns between global route and sign-off. The repair on the routed database read the same SPEF as sign-off but without the 1.12 scale, so its -0.89 ns was sign-off's -1.41 ns.
- Every signal net is routed again in the repair: routed incrementally, the router stopped on diagonal wire segments left beside repaired cells (DRT-1010). The full reroute moved the long paths by up to 1 ns either way.
- Routing markers. The repair wrote its database after the last extraction, and extraction drops the router's patches, which fix minimum area. Routed database r4, written before extraction, had none.
- Electrical. The same 12% of capacitance: pins under 1.0 ns in the flow's view are over it at max RC.
- Clocks. One leaf of the register tree beside bank B drives a long wire.

Fixes that followed (commits 2cbac90 and after): the flow writes a SPEF a corner with sign-off's scale and reads it per corner; the repair runs a second pass with a wider setup margin; the database is written before the last extraction.

Files
-----

``routed_small.png`` (the routed database), ``congestion_grt.rpt`` (global route, after its repair), ``worst_paths.rpt`` (each clock's worst path per mode, corner and check, from ``flow/measure/signoff_paths.sh``), ``drop.rpt`` and ``drop_vdd.png`` (the sign-off IR check's voltages through ``flow/measure/drop_map.py``), ``clocks.rpt``, ``hold_histogram.rpt``, ``utilisation.rpt``, ``transition.rpt`` and ``eco.rpt`` (the flow's own measurements on its unscaled extraction), ``signoff_summary.txt``.

The drop is fed at every TopMetal1 strap, which are the block's supply pins, so it shows the block's own grid and not the chip's bumps; the worst drop is 0.80 mV on VSS and 0.66 mV on VDD.
