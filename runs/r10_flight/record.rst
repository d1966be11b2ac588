r10_flight: first flight ECO, sign-off fails on transition only
==============================================================

Run r10 took run r9's build folder with the files of 9a95469 and ran ``make flight THREADS=8``, then ``make flight-signoff THREADS=8 RECORD=--record`` (run r10_full). The ECO's two passes start from run r9's final database, which is the base revision as signed off in run r9_full.

What the passes did
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pass 1 (10% margin)
     - pass 2 (15% margin)
   * - cells added / added, resized or moved
     - 228 / 1,314
     - 65 / 494
   * - resizes undone where the rows were full
     - 9, one round
     - 4, two rounds
   * - setup WNS, slow, flow extraction
     - 0.070 ns
     - 0.082 ns
   * - hold WNS at 60 ps, fast, flow extraction
     - +0.006 ns
     - +0.009 ns
   * - nets over 0.6 ns, slow, flow extraction
     - 344 to 8
     - 8 to 4

Legalising the resized cells within 18 um and two rows failed at first in both passes (DPL-0036), below the next-pointer store, where 97% of the rows are cells. The unchanged cells then made room, and the resizes near the cells that still found no site were undone.

Sign-off
--------

``SIGNOFF FAIL batroun_dau_flight: 28 passed; failed: electrical``. Setup, hold with 60 ps uncertainty, frozen (ports, logic, clock tree, pins, pin order, outline), equivalence with the synthesised netlist and with the RTL, DRC, LVS, IR drop and the rest pass. Electrical fails at slow_1p08V_125C in both modes::

    fail slew/func/slow_1p08V_125C: 12 pins over; worst _151515_/B 0.6438 ns (at most 0.6), u_ltable.a_word[20]$_DFF_P_/SCD 0.6367 ns (at most 0.6)

The ECO's own targets pass (``flight_targets.rpt``): 331 cells added and 776 resized of 111,176 base instances (1.00%), none removed, 858 base cells moved, the farthest 17.69 um, no macro moved, hold buffers 1.48% of the standard-cell area. The broken copy, with one cell moved 25 um, fails the move target as it must (``flight_targets_broken.rpt``).

Cause and fix
-------------

The nets left over 0.6 ns have routed wires longer than their Steiner estimates. The repair re-estimates every net that it touches, so the second pass read them as mended. From deb9654 the second pass hands the loads of each net that the pass before left over 0.6 ns to an ``sg13g2_buf_4`` beside its driver (run r11_flight).

Files
-----

``signoff_summary.txt``, ``flight_pass1.rpt``, ``flight_pass2.rpt``, ``flight_targets.rpt``, ``flight_targets_broken.rpt``, ``transition.rpt``, ``hold_histogram.rpt``.
