BATROUN-DAU release 1.1
=======================

Status: released. Both revisions are signed off by run r18 and by the release sign-offs of run r18's build at commit c144fe2 (``signoff run --release``): r18_release_base SIGNOFF PASS, 31 checks, and r18_release_flight SIGNOFF PASS, 32 checks (``runs/r18/release_base_summary.txt``, ``runs/r18/release_flight_summary.txt``), and the same again at a54034a, the commit that declares the release (``runs/r18/release_base_a54034a_summary.txt``, ``runs/r18/release_flight_a54034a_summary.txt``). The record they compare with was renewed from the current bench by r18_record_base at 7d885ee and r18_record_flight at ee8cda7, both SIGNOFF PASS.

Release 1.1 hands off BATROUN-DAU, the die occupancy predictor and dispatch admission unit, in IHP SG13G2 at 133.3 MHz, as two revisions of one block: the industrial (base) revision and the flight revision, which is the base's routed database after the flight hold and transition ECO. It replaces release 1.0, whose refill choice let a late command queued behind its die's refill wait while commands that meet their target on other dies were admitted.

What the release is
-------------------

- Release commit: c144fe2. Its RTL equals commit 185a61f's, and its flow, constraints and sign-off configurations equal that commit's plus the committed views of run r18 (92b709a for the base, a7d8b99 for the flight revision). Its bench adds the held-command check's ready cycle (7d885ee) and the refill order cases in the late_refill run (4e7aa4d, c3353e0), and ``runs/signoff.csv`` holds the record runs' figures (ee8cda7, cb6a92e). The later commits change documents and records only.
- Run: r18, ``make signoff THREADS=8 RECORD=--record`` from a clean checkout of commit 185a61f, 4 hours 27 minutes on 8 threads. It built both revisions from the RTL and gave SIGNOFF PASS for the base (r18_base, 29 checks) and the flight revision (r18_flight, 30 checks). Each revision's views were committed before its sign-off read them, since the committed views of release 1.0 were those of the previous RTL.
- Release sign-offs: r18_release_base and r18_release_flight at c144fe2, under Status. ``signoff/pending`` is empty.
- Deliverables: for each revision, GDS, DEF, final database, gate netlists with and without physical cells, SPEF at max, min and nominal RC, the self-contained SDC of both modes, the abstract LEF and Liberty timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The small views are committed under ``views/``; the hand-off note lists every deliverable with its sha256.

What changed
------------

- The refill choice (specification, Per-die lists): list heads are ordered in batches of a 3-bit count, the oldest batch first and the lower die within a batch, a head that waits for a free entry keeps its place, and a die whose refill is in flight and that will want again holds its place. A command takes part in the selection within 18 x N_DIES cycles of being ready (interface note, Ordering rules).
- The bench's ``late_refill`` run, with the refill order cases of list heads in successive batches, and its held-command check, with ``make refill-broken`` in CI.
- The interface note and specification: nine statements made true to the RTL where the ports are verified.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Flight
   * - Setup, slow_1p08V_125C, max RC
     - +0.280 ns
     - +0.335 ns
   * - Hold, fast_1p32V_m40C, min RC
     - +0.028 ns at 40 ps
     - +0.017 ns at 60 ps
   * - Worst transition
     - 0.469 ns (limit 1.0 ns)
     - under 0.6 ns (electrical check)
   * - Cells, utilisation
     - 111,208, 61.7%
     - 111,592, 62.0%
   * - Power at the bench workload, typ_1p20V_25C
     - 96.63 mW
     - 96.78 mW
   * - Static drop
     - 0.045% (VDD)
     - 0.046% (0.56 mV, VDD)
   * - Scan chains
     - 7 of 1,301 to 1,302 flops on clk_core, 1 of 1,174 on clk_host (9.8%)
     - the base's
   * - ECO
     -
     - the ECO's four passes added 384 cells and resized 917 of 111,215 base instances (1.17%), none removed, 299 moved, the farthest 17.22 um, no macro moved, hold buffers 0.78% of the cell area

Closed
------

- Every row of the specification's review table is met on run r18's figures but Size, a listed miss; every design-review case is answered there.
- Mutants: 30 of 30, and 19 of 20 in control logic, caught by the main bench alone in both release sign-offs; the control survivor, 109 (``copy1_ok`` stuck at 1), is caught by the upset bench (run r18_base). Coverage by the main bench alone: 99.7% of lines, 98.8% of branches.
- The late command behind its die's refill: H2 admitted 6 cycles after H1 with no class 1 command between, with every die as H's die, at 24 dies (and at 48 dies in a bench build with N_DIES = 48, outside sign-off); the held-command check judged 33 pairs of a late command and a later command that meets its target in the late_refill run, the worst admitted 8 cycles after the late one was ready, against the bound of 432 cycles (run r18_record_base); it fails on the broken copy of make refill-broken (die 0's late command held 471 cycles).
- Both revisions rebuilt from a clean checkout by one command to SIGNOFF PASS.
- Hand-off views of both revisions, held equal to the committed ones by sign-off; the timing models agree with flat timing (``make model-check``).
- The kit's extra DRC rules (``make drc-extra``) pass on the base GDS (110 minutes on 4 threads) and on the flight GDS (134 minutes on 4 threads) of run r18 (``runs/r18/drc_extra_base.txt``, ``runs/r18/drc_extra_flight.txt``); the density rules are not checked by either.
- CI (``bash .ci/run``) passes from a clean clone with an empty HOME at a54034a, with the release's bench: 9 passed, 0 failed (THREADS=3, 45 minutes beside two sign-off runs).

Open and listed
---------------

- Size: 111,208 cells against the first estimate of about 31,000 at N_DIES = 24, the lowest value allowed; sign-off's size check passes on the logic cells (90,690, at most 93,000).
- The refill order is exact only while fewer than eight batches of list heads wait and no head that waits for a free entry is passed by the oldest batch; later heads share the newest batch, heads that wait for a free entry join the next batch, and each shared batch goes in die order. A wanting die is passed over by each other die at most three times, so the bound is 18 x N_DIES cycles, not the N_DIES + 3 slots of an exact order; an exact order (run r17's age matrix) needs 276 flops at 24 dies and takes clk_core's scan chains past the specification's 10%.
- The refill order cases of the late_refill run catch a fault in the rank-1 compare of die 18 (mutant 25) and of die 19 (a copy of the mutant on die 19, run once); on most other dies these cases cannot show it, since the head one batch older than the faulty die's must lie on a higher die for the lower-die-first rule to expose it. The same fault on die 5 (run once) is caught by the run's late-behind-backlog cases instead; other dies were not tried. The cases rest on the backlog's refills renewing no head, with 7 slots of margin at a clk_core period of 7.5 ns.
- The tree builder puts ``sg13g2_buf_16`` under the clock gates, and the densest placement windows hold them.
- Launch flops that drive the same SRAM pin of two macros stand between them, up to 540.7 um from the farther pin; the paths meet timing.
- The SRAM pins cannot lie on the 0.48 um Metal2 columns (their 5 nm grid); they are reached on track through Metal3, with no DRT-1010 message.
- The abstract LEF carries no antenna areas on its pins; the chip checks nets into the block on the merged GDS.
- The hand-off note's size by unit places synthesis's unnamed gates in units by a rule of the project's own, so unit counts are approximate; the totals equal sign-off's.

Not run
-------

- LVS inside the kit's SRAM macros (black boxes to sign-off's LVS).
- Gate-level simulation with back-annotated delays; the gate-level bench runs without delays.
- The deck's density rules, on either revision.
- The stricter antenna deck of the kit's notes on the merged chip GDS (a chip-level check).
