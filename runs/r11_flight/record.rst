r11_flight: nets left over 0.6 ns buffered, one net 1.8 ps over
===============================================================

Run r11 is ``make flight-signoff THREADS=6 RECORD=--record`` with the files of deb9654, in a second build folder whose base files (run r9's final database, its extraction, synthesis netlist and scan list) and first-pass files (run r10's ``flight1``) are links. Make was told with ``-o`` to keep both, since deb9654 leaves what the first pass does as it was. Make redid the second pass and every flight stage after it, then ran the flight sign-off (run r11_full).

What changed
------------

The second pass now gives each net that the first pass left over 0.6 ns on its extraction an ``sg13g2_buf_4`` beside its driver, which takes all the net's loads, before its own repair. The repair estimates every net that it touches, so it read those nets, whose routed wires are longer than their estimates, as mended.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10_flight
     - r11_flight
   * - nets over 0.6 ns after pass 2, slow, flow extraction
     - 4 (worst 0.644 ns)
     - 1 (0.602 ns)
   * - pins over 0.6 ns, sign-off, slow_1p08V_125C
     - 12, worst 0.6438 ns
     - 2, worst 0.6018 ns
   * - hold WNS at 60 ps, fast, flow extraction
     - +0.009 ns
     - +0.010 ns
   * - cells added / resized of 111,176 base instances
     - 331 / 776 (1.00%)
     - 340 / 770 (1.00%)
   * - base cells moved, farthest
     - 858, 17.69 um
     - 850, 17.69 um
   * - hold buffers, share of standard-cell area
     - 1.48%
     - 1.48%

The second pass's report (``flight_pass2.rpt``)::

    Nets left over 0.6 ns by the pass before, buffered beside their driver: 8
    Legalisation: resized cells with unchanged cells making room, 4 resizes undone in 2 rounds, then added cells
    Reroute: 73 cells added, 489 added, resized or moved; 2469 wires removed; 0 DRC violations, 0 antenna violations after 1 rounds
    nets over 0.6 ns, slow                8          1

Sign-off
--------

The electrical check fails in both modes at slow_1p08V_125C on one net, which the second pass's own repair changed and read under 0.51 ns by estimate::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst output27190/A 0.6018 ns (at most 0.6), _091207_/X 0.601 ns (at most 0.6)

The row stands in ``signoff/pending`` for the next run. The rest of the sign-off is in ``signoff_summary.txt``. A third pass with the same rule buffers this net.

Files
-----

``routed_small.png``, ``signoff_summary.txt``, ``worst_paths.rpt``, ``flight_pass1.rpt`` (run r10's first pass, which r11 keeps), ``flight_pass2.rpt``, ``flight_targets.rpt``, ``flight_targets_broken.rpt``, ``transition.rpt``, ``hold_histogram.rpt``, ``utilisation.rpt``, ``gate_checks.txt``.
