r3_place: synthesis per module without the generic ABC pass
===========================================================

Run r3 placed the RTL of commit da060b1 (decoded per-die pulses, the late ``dsp_ready`` select, the held check off the tag arrays) with two synthesis changes: ABC maps each module on its own before the netlist is flattened, and ``synth -noabc`` leaves out yosys's generic area mapping. It was made with ``make place FLOW_DIR=build/flow_r3 THREADS=8``, setup repair still bounded at 100 iterations. Its synthesis script is that of commit 6da1e56 with the earlier count by unit (a separate quick mapping) still in front; the committed script gives the same RTL 92,884 cells in place of 92,069, since the mapping follows the order in which yosys numbers its objects.

We also placed run r2 (the same RTL, per-module mapping but with the generic ABC pass) and repeated run r1 from a clean build folder, which gave r1's figures exactly (-4.26 ns, TNS -2,157 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (10116f2)
     - r2
     - r3
   * - synthesised cells
     - 79,455
     - 82,572
     - 92,069
   * - placed cells
     - 84,028
     - not recorded
     - 96,741
   * - utilisation, cells and macros over the core
     - 58.0%
     - not recorded
     - 57.7%
   * - worst setup slack, clk_core, slow corner
     - -4.26 ns
     - -3.52 ns
     - -2.81 ns
   * - worst setup slack, clk_host, slow corner
     - +1.43 ns
     - +2.54 ns
     - +2.35 ns
   * - global-route overflow
     - 0
     - not probed
     - 0
   * - nets over 0.6 ns transition
     - 1,570
     - not recorded
     - 1,505

The tool's own lines from r3's timing summary and global-route probe:

.. code-block:: text

   clk_core                               -2.81
   clk_host                                2.35
   Total          2093205        731454           34.94%             0 /  0 /  0

Diagnosis
---------

The generic area mapping that ``synth`` runs before its own ABC pass turned the techmap's parallel-prefix adders into ripple chains, and the delay mapping after it cannot recover them. On one predictor alone the worst register-to-register path fell from 34 cells (5.28 ns) to 8 cells (4.75 ns, most of it one high-fanout net) without it, for 20% more cells in that module. Over the design the count rose by 11%.

The worst register groups after repair (``register_groups.rpt``, from ``flow/measure/register_groups.tcl``) were the load age and the bank write enables behind the held-tag lookup (-2.81 ns), stage 1 of the selection (-2.60 ns), and the refill choice (-2.06 ns). In each, buffer trees of ``sg13g2_buf_1`` built by the electrical repair and long wires take more time than the logic.

Two probes on r3's databases found the flow's part:

- Setup repair bounded at 100 iterations stopped after 506 resizes and 108 buffers. The same repair on r3's ``3_design.odb`` without the bound reached -0.39 ns in 2,400 iterations (about 6 minutes), and was still lowering the TNS (-49 ns) when it was stopped.
- Timing-driven global placement on r3's floorplan, followed by the electrical repair alone, gave +0.13 ns worst setup slack and no TNS, against -5.27 ns for r3's plain placement at the same step. Global placement took 247 s. This probe left out scan stitching and ties.

Next
----

- Setup repair runs without an iteration bound, and global placement is timing-driven.
- Stage 1 of the selection compares every pair of leaves at once (commit 6da1e56).
- The held-tag lookup stays one cycle from the FIFO's output register to the bank write enables; it is left to placement and repair, and a registered lookup is the fallback.
