BATROUN-DAU release 1.0
=======================

Release 1.0 is the first hand-off of BATROUN-DAU, the die occupancy predictor and dispatch admission unit, in IHP SG13G2 at 133.3 MHz, as two revisions of one block: the industrial (base) revision and the flight revision, which is the base's routed database after the flight hold and transition ECO.

What the release is
-------------------

- Release commit: 6a78f41, the commit that adds this note. Its flow, constraints, committed views and sign-off configurations equal those of commit 5888683 plus the committed flight views and ``runs/signoff.csv`` of run r16 (commits 0dd7d77 and 6f93e29); the later commits change documents, records, the hand-off table generator and make targets that no stage reads.
- Run: r16, ``make signoff THREADS=8 RECORD=--record`` from a clean checkout of commit 5888683, 3 hours 21 minutes on 8 threads. It built both revisions from the RTL and gave SIGNOFF PASS for the base (r16_base, 29 checks) and the flight revision (r16_flight, 30 checks).
- Release sign-offs: ``signoff run --release`` of both configurations on run r16's build, at commit 2b2cf27 and again at the release commit 6a78f41: SIGNOFF PASS for both each time (r16_release_base: 30 checks passed; r16_release_flight: 31 checks passed; ``runs/r16/release_base_summary.txt``, ``runs/r16/release_flight_summary.txt``). ``signoff/pending`` is empty.
- Deliverables: for each revision, GDS, DEF, final database, gate netlists with and without physical cells, SPEF at max, min and nominal RC, the self-contained SDC of both modes, the abstract LEF and Liberty timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The small views are committed under ``views/``; the hand-off note lists every deliverable with its sha256.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Flight
   * - Setup, slow_1p08V_125C, max RC
     - +0.184 ns
     - +0.376 ns
   * - Hold, fast_1p32V_m40C, min RC
     - +0.015 ns at 40 ps
     - +0.007 ns at 60 ps
   * - Worst transition
     - 0.438 ns (limit 1.0 ns)
     - under 0.6 ns (electrical check)
   * - Cells, utilisation
     - 108,484, 60.9%
     - 108,831, 61.1%
   * - Power at the bench workload, typ_1p20V_25C
     - 90.85 mW
     - 90.96 mW
   * - Static drop
     - 0.067% (VSS)
     - 0.066%
   * - ECO
     - 
     - 347 added, 808 resized (1.06%), farthest move 8.16 um, hold buffers 0.80% of cell area

Closed
------

- Every row of the specification's review table is met on run r16's figures but Size, a listed miss; every design-review case is answered there.
- Pins on the kit's routing tracks, SRAM capture and launch flops beside their pins, room for the ECO, the planned clock tree, the full RTL proof, the upset bench, the repair's global-route guides (the closure work recorded in runs r15 and r16).
- Both revisions rebuilt from a clean checkout by one command to SIGNOFF PASS, with byte-equal results against earlier builds of the same flow.
- Hand-off views of both revisions, held equal to the committed ones by sign-off; the timing models agree with flat timing within 2 ps and the check fails on a changed copy.
- The kit's extra DRC rules: the drc check with the kit's extra rules passes on the base GDS (87 minutes on 4 threads) and on the flight GDS (85 minutes on 7 threads) of run r16 (``runs/r16/drc_extra_base.txt``, ``runs/r16/drc_extra_flight.txt``); the density rules are not checked by that run.
- CI (``bash .ci/run``) passes from a clean clone with an empty HOME: 8 passed, 0 failed at 484f568 (20 minutes at THREADS=3).

Open and listed
---------------

- Size: 108,484 cells against the first estimate of about 31,000 at N_DIES = 24, the lowest value allowed; sign-off's size check passes on the logic cells (88,640, at most 93,000).
- The tree builder puts ``sg13g2_buf_16`` under the clock gates (1,205 of clk_core's 2,199 buffers), and the densest placement windows hold them.
- Launch flops that drive the same SRAM pin of two macros stand between them, up to 541 um from the farther pin; the paths meet timing.
- The SRAM pins cannot lie on the 0.48 um Metal2 columns (their 5 nm grid, about 0.51 um apart); they are reached on track through Metal3, with no DRT-1010 message.
- The abstract LEF carries no antenna areas on its pins; the chip checks nets into the block on the merged GDS.
- The hand-off note's size by unit places synthesis's unnamed gates in units by a rule of the project's own, so unit counts are approximate; the totals equal sign-off's.

Not run
-------

- LVS inside the kit's SRAM macros (black boxes to sign-off's LVS).
- Gate-level simulation with back-annotated delays; the gate-level bench runs without delays.
- The stricter antenna deck of the kit's notes on the merged chip GDS (a chip-level check).
