r12_flight: third pass, flight sign-off
======================================

Run r12 is ``make flight-signoff THREADS=8 RECORD=--record`` with the flow of eaa7cbf (three passes), in a third build folder whose base files (run r9), first-pass files (run r10) and second-pass files (run r11) are links that make was told with ``-o`` to keep. Make ran the third pass and every flight stage after it, then the flight sign-off (run r12_full).

The third pass (``flight_pass3.rpt``)::

    Nets left over 0.6 ns by the pass before, buffered beside their driver: 1
    Legalisation: resized cells with unchanged cells making room, then added cells
    Reroute: 11 cells added, 82 added, resized or moved; 1492 wires removed; 0 DRC violations, 0 antenna violations after 1 rounds
    setup WNS, slow (ns)              0.070      0.075
    hold WNS, fast, 60 ps (ns)        0.010      0.014
    nets over 0.6 ns, slow                1          0

.. list-table::
   :header-rows: 1

   * - Figure
     - r11_flight
     - r12_flight
   * - pins over 0.6 ns, sign-off, slow_1p08V_125C
     - 2, worst 0.6018 ns
     - 0
   * - hold WNS at 60 ps, fast, flow extraction
     - +0.010 ns
     - +0.014 ns
   * - cells added / resized of 111,176 base instances
     - 340 / 770 (1.00%)
     - 358 / 797 (1.04%)
   * - base cells moved, farthest
     - 850, 17.69 um
     - 893, 17.69 um
   * - hold buffers, share of standard-cell area
     - 1.48%
     - 1.49%
   * - cells (fillers aside), utilisation
     - 111,509, 63.5%
     - 111,527, 63.5%

The tool's verdict: ``SIGNOFF PASS batroun_dau_flight: 29 passed; not applicable: lock, rebuilt, levels, faults, record``. Setup is met by 0.222 ns at slow_1p08V_125C, hold with 60 ps by 0.014 ns at fast_1p32V_m40C, no pin is over 0.6 ns, the frozen check finds ports, logic, clock tree, pins and outline as the base has them, and the flight netlist is equivalent to the synthesised netlist and to the RTL. The ECO's own targets pass, and its broken copy fails the move target as it must. The lock check is not applicable in a build folder outside the project's checkout; the kit's extra DRC rules were not run.

Files
-----

``routed_small.png``, ``signoff_summary.txt``, ``worst_paths.rpt``, ``flight_pass3.rpt`` (passes 1 and 2 are in ``runs/r10_flight`` and ``runs/r11_flight``), ``flight_targets.rpt``, ``flight_targets_broken.rpt``, ``transition.rpt``, ``hold_histogram.rpt``, ``utilisation.rpt``, ``gate_checks.txt``.
