r4_place: placement meets setup
===============================

Run r4 is the flow's own build folder (``build/flow``), made with ``make place THREADS=8`` from commit 433e19b: the RTL of 6da1e56 (all-pairs selection), synthesis per module without the generic ABC pass, timing-driven global placement and setup repair without an iteration bound. Synthesis took 5 minutes and placement 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r3_place
     - r4_place
   * - synthesised cells
     - 92,069
     - 97,789 (89,024 without ties and buffers)
   * - placed cells
     - 96,741
     - 103,412 (11,499 buffers, 494 hold delay cells, 2,402 ties)
   * - utilisation, cells and macros over the core
     - 57.7%
     - 57.8% (core 3,540,054 um2 from 56.0% at the outline)
   * - density of the free rows
     - 52.5%
     - 52.7%
   * - worst setup slack, clk_core, slow corner
     - -2.81 ns
     - +0.08 ns
   * - TNS, slow corner
     - -275 ns
     - 0
   * - worst setup slack, clk_host, slow corner
     - +2.35 ns
     - +2.22 ns
   * - worst hold slack, fast corner, 40 ps
     - +0.02 ns
     - +0.03 ns
   * - hold endpoints under 0.1 ns at 60 ps
     - 122
     - 122 of 34,694
   * - nets over 0.6 ns transition, slow corner
     - 1,505
     - 333
   * - global-route overflow
     - 0
     - 0 (Metal2 54.8%, Metal3 55.3%)
   * - scan chains
     - 8
     - 7 x 1,295 to 1,296 on clk_core, 1 x 1,174 on clk_host (9.4% spread)

The tool's own lines:

.. code-block:: text

   clk_core                                0.08
   clk_host                                2.22
   tns max 0.00
   Total          2145831        744396           34.69%             0 /  0 /  0

Diagnosis
---------

Timing-driven global placement grew the cell area by 5.3% in its virtual repairs (``Total timing-driven delta area: 81491.40 (+5.31%)``) and left the electrical repair at -0.65 ns, where r3 stood at -5.27 ns. Setup repair then needed 30 endpoints, 4 buffers and 2 resizes to reach +0.07 ns with its 0.05 ns margin. No register group has negative slack (``register_groups.rpt``).

The worst paths by group (``worst_paths.rpt``) are the dispatch queue behind ``dsp_ready`` (+0.08 ns, the port's 3.4 ns budget), the completion counter (+0.12 ns), the predictor keys (+0.26 ns), the refill choice (+0.59 ns), the selection's final stage (+0.99 ns) and the macro reads (+0.84 to +1.35 ns). The report's group for the timestamp fan-out names its registers without the hierarchy that the per-module mapping now keeps, and matched no cell; the keys' group covers those paths.

This meets the placement target of the trial netlist, worst setup slack no worse than -0.375 ns on either clock at the slow corner with scan, clock gates, OCV and uncertainty in. The size stays far above the plan's 31,000 cells.

Next
----

The clock tree, routing and GDS follow on this database (``make gds``).
