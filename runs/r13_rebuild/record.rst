r13_rebuild: both revisions from a clean checkout by one command
=================================================================

Run r13 is ``make signoff THREADS=8 RECORD=--record`` in a clean checkout of 5c827b6 with an empty build folder. Make ran every stage: synthesis, floorplan, placement, clock tree, global and detailed routing, the repair on extracted parasitics, useful skew, the final database, GDS and views, the measurements, the gate-level checks and the base sign-off (run r13_base); then the flight ECO's three passes, the flight final database, GDS, views, measurements, gate-level checks, the ECO's target check and the flight sign-off (run r13_flight). No stage was kept from an earlier run. The command took 290 minutes (21:09 to 01:59 UTC) and ended with exit status 0.

Both sign-offs give SIGNOFF PASS:

- ``SIGNOFF PASS batroun_dau: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`` (``signoff_base_summary.txt``).
- ``SIGNOFF PASS batroun_dau_flight: 29 passed; not applicable: lock, rebuilt, levels, faults, record`` (``signoff_flight_summary.txt``).

The lock check is not applicable in a build folder outside the project's checkout, and the record check writes rather than compares under ``--record``. The renewed ``runs/signoff.csv`` equals the one before for the base; for the flight revision its setup slack moves from 0.222085 to 0.22173 ns, its hold slack from 0.014272 to 0.014209 ns and its power from 110.834 to 110.833 mW.

Repeatability
-------------

The stage databases were compared with those of the earlier step-by-step runs:

- Base: ``floorplan.odb``, ``place.odb``, ``cts.odb``, ``grt.odb``, ``route.odb``, ``eco.odb``, ``skew.odb``, ``final.odb``, the synthesis netlist and ``final.v`` equal run r9's byte for byte (``cmp``). ``final.gds`` has the same content as run r9's by KLayout's layout comparison (``LayoutDiff``); the files differ only in the GDS time stamps. ``final_slow.spef`` differs only in its date line.
- Flight pass 1: ``flight1.odb`` equals run r10's byte for byte.
- Flight pass 2: the pass report equals run r11's, and the detailed routing differs (4,789 against 4,796 violations in the router's first iteration). Run r11 ran on 6 threads, and the router's result follows the thread count.
- Flight pass 3: the pass report equals run r12's (setup WNS 0.075 ns, hold WNS at 60 ps 0.014 ns, 0 nets over 0.6 ns on the flow's extraction); the ECO's targets equal run r12's.

Stage times
-----------

End times from the stage logs; 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis and floorplan
     - 2
   * - placement, scan stitching, repair, reports
     - 11
   * - clock tree
     - 3
   * - global route with antenna cells
     - 5
   * - detailed route
     - 54
   * - repair on extracted parasitics with reroute
     - 25
   * - useful skew
     - 13
   * - final database, GDS, views, measurements, gate-level checks
     - 21
   * - base sign-off
     - 21
   * - flight passes 1, 2 and 3
     - 30, 28, 12
   * - flight final database to flight sign-off
     - 64

Flight revision figures (run r13_flight)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r13_flight
   * - setup WNS, slow_1p08V_125C, max RC, sign-off
     - +0.222 ns
   * - hold WNS at 60 ps, fast_1p32V_m40C, min RC, sign-off
     - +0.014 ns
   * - pins over 0.6 ns, sign-off, slow_1p08V_125C
     - 0
   * - cells added / resized of 111,176 base instances
     - 358 / 797 (1.04%)
   * - base cells moved, farthest
     - 893, 17.69 um
   * - hold buffers, share of standard-cell area
     - 1.49%
   * - cells (fillers aside), utilisation
     - 111,527, 63.5%
   * - power, sign-off workload
     - 110.83 mW

Files
-----

``routed_small.png`` (flight revision), ``drc_extra.txt`` (the drc check with the kit's extra rules), ``signoff_base_summary.txt``, ``signoff_flight_summary.txt``, ``worst_paths.rpt`` (both sign-offs), ``flight_pass1.rpt`` to ``flight_pass3.rpt``, ``flight_targets.rpt``, ``flight_targets_broken.rpt``, ``flight_hold_histogram.rpt``, ``flight_transition.rpt``, ``flight_utilisation.rpt``. The base's own measurements equal run r9's, whose records are in ``runs/r9_route``.
