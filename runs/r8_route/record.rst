r8_route: the repair reroutes only what it changed
==================================================

Run r8 took run r7's build folder (``make signoff`` at 15cdaec) at f076b1f and ran ``make signoff THREADS=8``: the stamps of synthesis to detailed route matched, so make kept them, and redid the repair on the routed database, the final database, GDS, measurements and gate-level checks. Sign-off was then run again at cdf294f (run r8_full, ``--record``), the same command, with the pending list naming only the setup row; the first sign-off of the build had failed electrical and clocks only on their stale pending rows. A first attempt at 6e5031a with two repair passes stopped in the second pass on GRT-0703.

The repair (``flow/route/eco.tcl``, ``flow/route/eco_nets.tcl``): extraction in a process of its own, so the wires in memory keep the router's patches; the fitted placement estimate under the SPEF, so that new nets get parasitics; one pass at a 0.15 ns setup margin; only the nets of the 244 added, resized or moved cells, the nets whose pins changed and the SRAM and port nets (1,708 wires) routed again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7_route
     - r8_route
   * - setup WNS at slow_1p08V_125C, sign-off (max RC)
     - -0.20 ns, 24 endpoints, TNS -1.67 ns
     - -0.022 ns, 2 endpoints, TNS -0.022 ns
   * - hold WNS, sign-off
     - met
     - +0.017 ns (fast_1p32V_m40C)
   * - hold at 60 ps, fast, flow extraction
     - +0.007 ns
     - 1 endpoint negative, -0.003 ns
   * - nets over 0.6 ns / 1.0 ns, slow, max RC
     - 328 / 0
     - 344 / 0
   * - cells (fillers aside), utilisation
     - 111,185, 63.3%
     - 111,167, 63.3%
   * - clock skew, clk_core registers, slow / fast
     - 0.382 / 0.200 ns
     - 0.389 / 0.195 ns
   * - static drop, worst rail
     - not recorded here
     - 0.71 mV (0.06%, VSS)
   * - power, sign-off
     - not recorded here
     - 110.75 mW

The tool's verdict: ``SIGNOFF OPEN batroun_dau (not signed off): 27 passed; open: slack``.

Diagnosis
---------

The two failing endpoints are ``u_refill.start_tag`` bits, fed from the list counts through the round-robin choice across the predictor array. The repair reads the path at +0.09 ns and has no move left for it; the 0.11 ns between its estimate and the extraction is the Steiner estimate against the routed wire. The start_tag registers' fan-out has slack, so useful skew on their clock leaf is the next repair.

Files
-----

``routed_small.png``, ``worst_paths.rpt``, ``signoff_summary.txt``, ``drop.rpt``, ``drop_vdd.png``, ``clocks_slow.rpt``, ``clocks_fast.rpt``, ``hold_histogram.rpt``, ``transition.rpt``, ``utilisation.rpt``, ``eco.rpt``, ``overflow_grt.rpt`` (run r7's global route, which r8 keeps), ``gate_checks.txt``.
