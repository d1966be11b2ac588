r7_route: estimates fitted to the extraction, from a clean checkout
===================================================================

Run r7 is ``make signoff THREADS=7 RECORD=--record`` in a clean checkout of commit 15cdaec, synthesis to sign-off in one build folder. Its synthesis netlist was copied in from a clean checkout of 41ba3f5 whose synthesis inputs are the same files (the stage's stamp matched, so make kept it); every later stage ran in this build. The sign-off run in it is r7_full.

The commit's two changes come from run r6:

- ``flow/common/rc.tcl``: the estimates before extraction use the per-layer capacitance and resistance fitted to sign-off's extraction of run r6 (``flow/measure/rc_fit.py``: Metal5 0.186 fF/um where the platform's set has 0.086; 20 ohm a cut where it has 2), each corner's capacitance scaled as sign-off scales it.
- ``flow/cts/trunk_sinks.tcl``: a register that the tree builder leaves on a trunk net gets a buffer of its own (23 nets, 24 register pins here).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6_route
     - r7_route
   * - setup WNS at slow_1p08V_125C, sign-off (max RC)
     - -0.91 ns, 141 endpoints, TNS -23.9 ns
     - -0.20 ns, 24 endpoints, TNS -1.67 ns
   * - setup WNS after detailed route, before the repair (flow extraction, max RC)
     - -1.41 ns (r5)
     - -0.04 ns, 1 endpoint
   * - pins over their slew limit, sign-off
     - 37 at slow
     - 0
   * - clock pins over 150 ps at typical, sign-off
     - 1
     - 0
   * - hold at 40 ps / 60 ps, fast, flow extraction
     - +0.030 / +0.010 ns
     - +0.027 / +0.007 ns
   * - nets over 0.6 ns / 1.0 ns, slow, max RC
     - 591 / 6
     - 328 / 0
   * - clock skew, clk_core registers, slow / fast
     - 0.361 / 0.203 ns
     - 0.382 / 0.200 ns
   * - cells (fillers aside), utilisation
     - 110,660, 63.0%
     - 111,185, 63.3%
   * - global-route overflow
     - 0
     - 0

The tool's verdict: ``SIGNOFF FAIL batroun_dau (not signed off): 25 passed; failed: clocks, electrical; open: slack``. Electrical and clocks fail only because their pending rows had nothing left to cover.

Diagnosis
---------

The routed database before the repair was at -0.04 ns: the fitted estimates let placement, the tree and global route repair what the wires cost. The repair on the routed database then lost 0.16 ns. It gave every net that it added or changed no parasitics (only a SPEF was loaded), sized its new buffers for bare wires, and read +0.11 to +0.20 ns where the extraction after the full reroute read -0.35 ns (flow) and -0.20 ns (sign-off). Commit 6e5031a fixes that (run r8).

Files
-----

``worst_paths.rpt``, ``signoff_summary.txt``, ``clocks_slow.rpt``, ``clocks_fast.rpt``, ``hold_histogram.rpt``, ``transition.rpt``, ``utilisation.rpt``, ``eco.rpt``, ``overflow_grt.rpt``.
