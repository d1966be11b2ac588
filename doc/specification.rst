BATROUN-DAU specification
=========================

BATROUN-DAU is the die occupancy predictor and dispatch admission unit of a four-channel, radiation-tolerant SSD controller. It is the controller's only flash scheduler, sized for 32 NAND dies. It holds host commands per die, predicts when each die will be free from a learned latency table, and admits the command with the least slack against its class target, with every late command ahead of all others. It is built in IHP SG13G2 at 133.3 MHz, as one flat level with seven SRAM macros.

The ports, word formats and registers are in the interface note. This document gives the behaviour and the micro-architecture that implements it, with the cycle budgets that the testbench and the timing runs check.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N_DIES``
     - 24 (32 planned, 24 to 48 allowed)
     - dies served; set from the trial synthesis
   * - ``INFLIGHT_MAX``
     - 2
     - commands admitted and not completed, per die
   * - ``DSP_DEPTH``
     - 4
     - dispatch queue words, output register included
   * - ``FIFO_DEPTH``
     - 8
     - command FIFO words
   * - ``TARGET_MAX``
     - 2^22 - 1 cycles
     - largest class target (31.5 ms)

Time
----

``now`` is a free-running 24-bit count of clk_core cycles. Every time in the block is a 24-bit value modulo 2^24, and every comparison is made on a signed 24-bit difference. No comparison may span half the wrap (2^23 cycles, 62.9 ms). The block keeps every difference inside that range by four rules:

- A die's predicted backlog ``b`` (the cycles until its last command in flight ends) is kept as a count relative to ``now``, so an idle die never drifts behind. It counts down by one every cycle and stops at 0. With at most two commands in flight it stays below 2^23, and below 2^22 whenever the die can be admitted.
- Class targets are at most ``TARGET_MAX``.
- The predicted service time ``p`` of a command saturates at 2^22 - 1.
- Each held command has a 2-bit age, stepped (saturating at 2) whenever ``now[21:0]`` returns to zero. A command of age 2 has been held at least 2^22 cycles and is late whatever its stamp says.

Within these rules a held command of age 0 or 1 has been held less than 2^23 cycles, so its lateness and slack below fit in 24 signed bits.

Priority
--------

Each command's deadline is fixed when it is accepted: ``deadline = stamp + target[class]`` with the target in force then. A target write therefore applies to commands accepted after it.

For a held command e of die d, in cycle t:

- deadline distance ``dl = e.deadline - now`` (signed 24 bits);
- slack ``s = dl - e.p - b[d]`` (signed 24 bits);
- late when ``e.age == 2`` or ``dl < 0``.

The priority key is 26 bits, ``{valid, category[1:0], value[22:0]}``, and the larger key wins:

.. list-table::
   :header-rows: 1

   * - Case
     - category
     - value
   * - not eligible
     - 0 (valid 0)
     - 0
   * - age 2
     - 3
     - 2^23 - 1
   * - ``dl < 0``
     - 3
     - ``~dl[22:0]`` (lateness minus one)
   * - ``dl >= 0``, ``s >= 0``
     - 2
     - ``~s[22:0]`` (least slack first)
   * - ``dl >= 0``, ``s < 0``
     - 1
     - ``~s[22:0]`` (most negative slack first)

A command is eligible when it is a die's head entry, its die is not stopped on a fatal error, and the die has fewer than ``INFLIGHT_MAX`` commands in flight. Equal keys go to the lower die number.

Busy-until update
-----------------

Each die keeps ``b``, the in-flight count ``cnt`` (0 to 2), and the predicted time ``p`` of its newer command in flight, which is the only one a completion needs. One update per die per cycle folds everything in:

- no event: ``b <= max(b - 1, 0)``;
- admission of head e: ``b <= max(b - 1, 0) + e.p``, e.p joins the in-flight times, ``cnt += 1``;
- completion: the oldest in-flight time leaves, ``cnt -= 1``, and ``b <=`` the p of the command still in flight, or 0: the die is taken to start its next command at the completion, so it is busy for the predicted time of the command still in flight;
- completion and admission in the same update: ``b <=`` (the p of the command still in flight, or 0) ``+ e.p``, the admitted command counting as in flight.

The correction uses the p that each command was admitted with, not the table's current value, so training between admission and completion does not leave false busy time. The admission update completes in the cycle after the admission edge, so a die can take commands in consecutive slots.

Latency table
-------------

The table has one entry per die and class, index ``{die[5:0], class[1:0]}``, entry ``{mean[15:0], dev[15:0]}`` in a unit per class: 4 cycles for read and multi-plane read (range 1.97 ms), 64 cycles for program and erase (range 31.5 ms). The shift of class c is ``u = 2`` for classes 0 and 1 and ``u = 6`` for classes 2 and 3.

- Prediction: ``p = min((mean + 2 * dev) << u, 2^22 - 1)``.
- Training on a completion of measured time m (cycles) with the do-not-train flag clear and weight w: ``mu = min(m >> u, 65535)``; ``mean' = mean + ((mu - mean) >>> w)``; ``dev' = dev + ((|mu - mean| - dev) >>> w)``, with ``>>>`` an arithmetic shift (rounding toward minus infinity), the old mean in both lines, and both results limited to 0 to 65535. With w = 0 the entry takes the measured time as its mean.
- Defaults, written to all 256 entries after reset:

.. list-table::
   :header-rows: 1

   * - Class
     - mean
     - dev
     - p (cycles)
   * - 0 read
     - 1667
     - 208
     - 8332
   * - 1 multi-plane read
     - 2333
     - 292
     - 11668
   * - 2 program
     - 1250
     - 156
     - 99968
   * - 3 erase
     - 6250
     - 781
     - 499968

A training write also writes the new p into every held entry of that die and class, and is forwarded to a refill of that entry in flight, so a refill never loads a p older than the last training write. A training reaches the held entries 8 clk_core cycles after the completion's handshake edge; a command admitted before then keeps the p from before it.

Slots and phases
----------------

The block runs on a two-cycle slot. A ``phase`` bit toggles every clk_core cycle. Slot edges are the rising edges at which phase becomes 0 ("even" edges); the others are "odd" edges.

- Admissions are registered at even edges only, one at most per slot.
- Per-die state (``b``, ``cnt``, the queue, entries) changes at odd edges for admissions and corrections. Refill loads and training updates of held entries may land at any edge.
- The single-port host-tag macros sample reads at even edges and writes at odd edges, so bank A's dispatch reads and bank B's refill reads never meet the ingress writes.

Units
-----

Data flows west to east: command FIFO and ingress at the west, predictor array with the selection tree at its centre, completion and dispatch logic at the east.

dau_cmd_fifo
~~~~~~~~~~~~

An asynchronous FIFO of 8 words of 128 bits. Storage and write pointer are in clk_host; Gray pointers cross through two-flop synchronisers; the read side reads the storage through a mux into a clk_core register. The rows are clock gated by their write enables. ``cmd_valid`` and ``cmd_data`` are registered at the pins; ``cmd_ready`` is registered and is high only when the FIFO has room for the word in the input register as well, and the core domain is out of reset and has finished the table sweep (a level flag through a two-flop synchroniser).

dau_ingress
~~~~~~~~~~~

Pops the FIFO at most once every two cycles. A command is checked (die, held tag), stamped with ``now``, given its deadline ``now + target[class]``, written to both host-tag banks at the next odd edge, marked held with age 0, and appended to its die's list. A configuration write updates the configuration registers. A configuration read waits for a dispatch credit and then issues its readback word; a read of the latency table reads LT port A at an odd edge. The tag state (held bit and 2-bit age per tag, 256 tags) lives here; ages step at each epoch.

Per-die lists
~~~~~~~~~~~~~

Each die has two entries in flops, head (E0) and next (E1), then a list in the next-pointer store: list head ``{tag, class}``, list tail tag and list count (commands held and not in flops). Every command enters the die's list; only the refill moves commands from the list into the flops. So ingress and refill never write one entry.

- Append: with list count 0 the command becomes list head and tail, and nothing is written to the next-pointer store. Otherwise ``NP[tail] <= {tag, class, parity}`` and the command becomes the tail. Appends happen at odd edges.
- Refill: when a die has a free entry (counting an admission in progress), a non-empty list and no refill in flight, it wants a refill of its list head. One refill starts per slot. List heads carry a batch number of 3 bits. A head is renewed when an append lands on an empty list, and when a refill starts on a list that keeps a command after the pop (the successor is head from that start, though its tag is written three cycles later). A renewed head joins the open batch, and the open batch moves on behind every renewal while it does not come round to the oldest batch, so heads renewed at different edges fall in different batches until eight batches are held; later heads then share the newest. The oldest batch in which a die takes part goes first, and the lower die first within a batch. When no die of the oldest batch takes part, the next batch becomes the oldest and the heads left in the old one join it, so a head that waits for a free entry keeps its place ahead of later heads. A die takes part when it wants a refill, and also while its refill is in flight with its list still holding a command and both its entries free, since it will want again after the load; if that die is the one chosen, no refill starts in that slot, so a command queued behind its die's refill is not overtaken by commands whose heads were renewed after its own. A die that wants a refill is passed over by each other die at most three times (once from an older batch, and twice while both share the newest batch with eight held), and each such refill holds at most two slots before it, so its refill starts within 9 × N_DIES - 7 slots (2 × (9 × N_DIES - 7) cycles). The loaded command takes part in an admission 8 cycles after its refill starts. The batch number is 3 bits because every bit is a scan flop on clk_core, whose seven chains must stay within 10% of clk_host's one in length. The refill reads, in parallel at one even edge, NP[head tag] (the successor), bank B[head tag] (deadline, and the fields checked below) and LT[die, head class] (p). The list head becomes the successor if the list count after the pop is not 0. The entry is loaded into the die's first free entry with its tag's current age.
- An append to a die whose list count is 0 while a refill of that die is in flight becomes the list head directly; the stale successor returned by the refill is ignored. A link write is forwarded to a refill read of the same address.
- Integrity: the next-pointer word is stored in both NP macros with even parity over its 10 bits. A read takes the copy whose parity holds and counts ``ERR_NP`` when one copy fails. Parity is judged on a read whose word becomes the list's next head; a read that the pop empties, or that a same-address write forwards, is not judged, since its word is not used. Both copies bad on such a read, or a bank B word whose die, class or tag differs from the list's, is fatal for the die: it stops admitting, ``ERR_LINK`` counts, and its ``FATAL`` bit is set until reset.

dau_pred_array
~~~~~~~~~~~~~~

One predictor per die. It holds E0 and E1 (tag, class, deadline, p, age, valid), and the die's ``b``, ``cnt`` and in-flight times. Each cycle it registers two keys per die: the key of E0, and the look-ahead key of E1 as if E0 were admitted now (``b' = b + E0.p``, ``cnt + 1``, so the look-ahead is valid only with nothing in flight). The timestamp comes from registered copies per group of eight predictors, with the copy delay compensated so every copy equals ``now``.

dau_select
~~~~~~~~~~

The selection tree over N_DIES keys, in two register stages, placed at the centre of the array.

- Stage 1, per group of eight: the group's best key, die and tag are registered. The die admitted at the last slot edge takes no part in its group's compare; its look-ahead key and next tag go into one extra stage-1 register instead.
- Final compare: the best of the group winners and that extra register, ranked on the key and then the lower die, goes straight into the admission register.

The final stage compares registered keys only. With keys registered at edge A, stage 1 at A+1 and the candidate at A+2, a slot decision at A+2 sees every admission up to A-2 in the keys and the admission at A through the look-ahead key, so every die, the one just admitted among them, is judged on its true state, and the same die can win the next slot.

dau_admit
~~~~~~~~~

Admits the candidate at an even edge when it is valid and the dispatch queue grants an admission credit. The admission ``{die, tag}`` goes to the predictor (update at the next odd edge) and to the bank A read (address at the next odd edge, macro read at the following even edge). One admission every two cycles at most. The admission register also holds the admitted die decoded, one bit per die, so each predictor and each stage-1 leaf reads a register of its own rather than a shared die decoder. The correction, training and refill-load pulses are registered decoded in the same way.

dau_dispatch
~~~~~~~~~~~~

The dispatch queue of ``DSP_DEPTH`` words, whose head is the output register on ``dsp_valid`` and ``dsp_data``. ``dsp_ready`` drives the output register's enable and next-state logic directly, because a registered copy of it cannot tell whether the word on the port has moved. An admission credit is granted when the words queued plus the descriptors in flight from bank A plus one reserved readback word are below ``DSP_DEPTH``; a readback credit when the words queued plus those in flight are below ``DSP_DEPTH``. Descriptors and readback words leave in the order in which they entered the queue. The descriptor of an admission at edge A enters the queue at A+4, so with an empty queue ``dsp_valid`` rises at A+4 (``L_DISPATCH = 4``). The held bit of the tag is cleared at A+1, when bank A's read address is registered, so a new command with that tag is written no earlier than A+3.

dau_cpl
~~~~~~~

Completion intake, one every two cycles. A completion accepted at edge C is decoded at C+1 and corrects its die at the first odd edge from C+2 on; keys register one cycle later, and the two tree stages follow, so the correction reaches an admission at most 6 cycles after C. Training reads LT port B, computes the new mean and deviation, and writes port B, with read-modify-write forwarding for back-to-back completions of one entry. ``cpl_ready`` is low until the table sweep ends.

dau_ltable
~~~~~~~~~~

The latency table macro wrapper. Port A: refill reads at even edges, configuration reads at odd edges. Port B: the reset sweep, then training reads and writes.

dau_timebase
~~~~~~~~~~~~

``now``, the phase bit, the epoch pulse, and the registered copies of ``now`` for each group of eight predictors.

dau_rst_sync, dau_sync, dau_icg
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reset synchronisers (asynchronous assert, two-flop release, bypassed by ``test_mode``), two-flop level synchronisers, and clock gates on ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Clock gating is on the per-die entry fields and in-flight times and on the FIFO rows, where an enable holds for many cycles; ``b``, ``cnt`` and the keys are in ungated flops.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use
     - Port use
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - HT0, HT1 (bank A)
     - descriptor read at dispatch
     - write at odd edges, read at even edges
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - HT2, HT3 (bank B)
     - deadline and check fields read at refill
     - write at odd edges, read at even edges
   * - RM_IHPSG13_2P_256x16_c2_bm_bist
     - NP0, NP1
     - ``{next tag, next class, parity}``, stored twice
     - A: link writes; B: refill reads
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - LT
     - latency table
     - A: refill and configuration reads; B: sweep, training

HT0 and HT2 hold bits 63:0 of the descriptor, HT1 and HT3 bits 127:64. Every arrival writes both banks. Bank B's word is the descriptor with bits 47:24 replaced by the deadline, since the refill needs the deadline and the check fields and never the payload. A macro's inputs come from flops and its read data is captured by flops beside its pins with no logic in between. The flow places those flops in the rows just outside the macro's halo on its pin edge before global placement (see "Floorplan"). ``A_DLY`` and ``B_DLY`` tie to 1, BIST pins to their inactive levels, bit masks to all ones.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Check
   * - admission rate, work on two or more dies
     - one every 2 cycles
     - bench figure ``admit_interval`` (workload run)
   * - completion rate
     - one every 2 cycles
     - bench figure ``cpl_interval`` (workload run)
   * - correction to admission
     - at most 6 cycles
     - bench figure ``correction_cycles``
   * - busy-until update
     - 1 cycle after the admission edge
     - timing report of the ``b`` update path
   * - admission to ``dsp_valid``
     - 4 cycles (``L_DISPATCH``)
     - bench
   * - single-die admission interval
     - set by the refill loop; measured
     - bench run ``one_die`` prints it

Errors
------

Error handling is by counting and dropping at the ports, so that no malformed input stops the block: unknown kinds, dies out of range, held tags and bad configuration writes at the command port; completions for dies out of range or with nothing in flight at the completion port. A fatal list error stops one die and no other.

Test and scan
-------------

Full scan: every flop is a scan flop. Eight chains, none mixing clocks: seven on clk_core, one on clk_host, within 10% of each other in length; no chain ends on a synchroniser's first stage. In test mode the reset synchronisers are bypassed and the clock gates are held open by ``scan_en``.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clk_core period
     - 7.5 ns (133.3 MHz), functional
   * - clk_host period
     - 8.0 ns (125 MHz), functional, asynchronous
   * - scan shift period
     - 40 ns (25 MHz), both clocks
   * - setup uncertainty
     - 0.225 ns
   * - hold uncertainty
     - 0.040 ns base, 0.060 ns flight
   * - derates
     - 5% early and late, cells and nets
   * - max transition
     - 1.0 ns base, 0.6 ns flight
   * - command inputs
     - 3.2 ns of clk_host
   * - completion inputs, ``dsp_ready``
     - 3.4 ns of clk_core
   * - outputs
     - 3.8 ns
   * - scan ports
     - 8 ns of the 40 ns shift period
   * - clock-domain crossings
     - at most 7.5 ns, latency ignored, no hold check

Floorplan
---------

The outline is fixed at RTL freeze (RTL of commit 6da1e56). The core area is the macro area plus the standard-cell area of the scan netlist before the clock tree, divided by a starting utilisation of 0.56. At the freeze that is (584,030 + 1,398,289 um2) / 0.56 = 3,539,855 um2, which ``flow/settings.mk`` holds as ``CORE_AREA_UM2``. ``flow/floorplan/outline.tcl`` makes it a 1.6:1 east-west rectangle with the height in whole 3.78 um rows and the width in whole 0.48 um sites. The core is 2,376.96 x 1,489.32 um (394 rows of 4,952 CoreSite sites, 3,540,054 um2, 1.596:1). Utilisation, counted as cells and macros over the core, is 56.0% at the outline (run r4_place), 57.9% placed (run r7) and 63.3% routed (run r9_route).

The core margin is 20 um, rounded up to the site grid and to whole rows so that tracks and rows share the die's origin. It is 20.16 um east and west and 22.68 um north and south, and it holds the supply ring. The die is 2,417.28 x 1,534.68 um.

We place the seven SRAMs along the north and south edges with their pins facing the logic (``flow/floorplan/macros.py``). Every SRAM signal pin lies on the macro's bottom edge, so R0 faces the pins south and MX faces them north. The decisions:

- Every macro's lower edge is set so that the centre line of its signal pins lies on a 0.42 um horizontal track (see "Tracks and pins").
- Bank B (HT2, HT3) on the north edge in R0, 40 um apart (two halos). Only the refill reads bank B, at the same edge as it reads the next-pointer store and the latency table, so the three stay together in the north.
- NP0, NP1 and LT in one centred row in R0, whose top edge lies one 100 um channel below bank B. NP0 and NP1 are 40 um apart. NP1 and LT are 120 um apart, which leaves a gap for bank B's read data on its way south to the array.
- Standard-cell rows in bank B's channel for the capture flops of bank B's read data (design review, DR-10). As placed, the channel is 100.33 um high and holds 15 rows (56.70 um) between the halos.
- Bank A (HT0, HT1) on the south edge, flipped (MX) to face north, 160 um apart for the clock, reset and scan pins. Bank A's reads feed the dispatch port, whose pins take the lower part of the east edge.
- A halo of 20 um round every macro, with the rows cut inside it.
- Soft blockages keep the global placer out of both mouths of bank B's channel, out of the gap between NP1 and LT, and out of the pin gap between HT0 and HT1.

HT0 to HT3 are 784.48 x 118.78 um, NP0 and NP1 419.95 x 136.97 um, and LT 702.83 x 136.97 um. Their places from run r15 on, in die coordinates:

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left to upper right (um)
   * - HT2
     - R0
     - (404.16, 1393.01) to (1188.64, 1511.79)
   * - HT3
     - R0
     - (1228.32, 1393.01) to (2012.80, 1511.79)
   * - NP0
     - R0
     - (357.12, 1155.71) to (777.07, 1292.68)
   * - NP1
     - R0
     - (816.96, 1155.71) to (1236.91, 1292.68)
   * - LT
     - R0
     - (1356.48, 1155.71) to (2059.31, 1292.68)
   * - HT0
     - MX
     - (344.16, 22.89) to (1128.64, 141.67)
   * - HT1
     - MX
     - (1288.32, 22.89) to (2072.80, 141.67)

``flow/floorplan/pins.tcl`` spreads each group of ports evenly along its span in port order, each pin on a track of its layer. The east and west spans face the open core between bank A's halo and the pointer row's halo. No signal pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and span in run r13 (um)
   * - west
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data`` (130 pins)
     - Metal3, y 161.46 to 1,132.90
   * - east, lower
     - ``dsp_valid``, ``dsp_ready``, ``dsp_data`` (130 pins), near bank A
     - Metal3, y 161.46 to 895.69
   * - east, upper
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data`` (42 pins), near the latency table
     - Metal3, y 895.69 to 1,132.90
   * - south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``clk_host``, ``clk_core``, ``rst_n``, ``scan_out`` (21 pins), clocks in the middle
     - Metal4, x 1,148.64 to 1,268.32, between HT0 and HT1

Tracks and pins
~~~~~~~~~~~~~~~

The routing tracks on Metal1 to Metal5 start at the die's origin with the kit's own pitches and offsets from its technology LEF: Metal1, Metal3 and Metal5 run horizontally at 0.42 um, Metal2 and Metal4 vertically at 0.48 um, all at offset 0 (``flow/floorplan/outline.tcl``). Every layer also gets the crossing grid, 0.48 um in x and 0.42 um in y. The cells' pins lie on that grid. TopMetal1 and TopMetal2 take the LEF's tracks. The flow platform's own track script differs from the kit's (0.48 um in y on Metal1 and Metal3, 0.42 um in x on Metal2 and Metal4, 3.48 um on Metal5) and is not used.

- Ports: the west and east pins are on Metal3 at whole multiples of 0.42 um in y, the south pins on Metal4 at whole multiples of 0.48 um in x (``flow/floorplan/pins.tcl``). All 323 port pins lie on a track of their layer. The die is 5,036 sites of 0.48 um wide and 3,654 tracks of 0.42 um high, so a chip that routes on the kit's tracks from its own origin reaches every port on a track when it places the block at a multiple of 0.48 um in x and of 0.42 um in y, in any orientation.
- SRAM pins: each signal pin is a 0.26 x 0.26 um Metal2 square on the macro's lower edge. Their x positions lie on a 5 nm grid, mostly 0.51 um apart, so no origin puts more than a few of them on the 0.48 um Metal2 columns: 16 of the 2,180 signal pins lie on one, by chance (run r15). Every macro is placed with the pins' centre line on a 0.42 um horizontal track instead, so that each pin is reached on track from above: a via to Metal3 on its track, with the pin's x along that Metal3 track. In run r14 no SRAM pin lay on a horizontal track (2,180 off); from run r15 on all lie on one.
- The repair on the routed database keeps the wires of nets on SRAM and port pins, like those of any other unchanged net. The router read run r14's routed database with all of them kept and finished the repair's reroute without a DRT-1010 message (267 nets routed against 1,713 when every SRAM and port net was routed again). DRT-1010 came from wires kept on nets whose pins had moved (run r5), which the repair now reroutes.

``flow/measure/sram_pins.py`` reports for a stage's database the port pins off their tracks, the SRAM signal pins off the Metal2 columns and off the horizontal tracks, and each macro's longest distance from a pin to its capture and launch flops.

Routing layers and placement density:

- Signals stay on Metal1 to Metal5, with Metal5 the top signal layer of the sign-off limits. The global router takes Metal2 to Metal5 for signals and clocks, and Metal1 holds the cells' pins and the rails. TopMetal1 carries the grid and TopMetal2 is left to the chip.
- Tracks: see "Tracks and pins" below.
- Global route reduces Metal2 by 0.65, Metal3 by 0.5, and Metal4 and Metal5 by 0.15 each, which keeps detailed routing short at this size. Run r7 ended global route with overflow 0 at 56.9% use of Metal2 and 57.7% of Metal3.
- Global placement is timing-driven at a target density of the uniform density plus 0.10, so that free sites stay spread through the core for the repairs and the hold ECO. In run r4_place the uniform density was 0.570 and the target 0.670.
- Every cell keeps one free site to its right in global placement, legalisation, the clock tree and global route (``flow/common/padding.tcl``, ``PLACE_PADDING``). The legaliser otherwise packs the buffers that each repair adds into the gaps beside their drivers. The stages on the routed database place without padding, so that their few new cells take the free sites and no routed neighbour moves.
- The SRAM flops stand beside their pins (``flow/place/sram_flops.py``): every flop whose D pin an SRAM output drives (capture) or whose Q drives an SRAM input (launch) is placed before global placement in the rows just outside the macro's halo on its pin edge, as near the centroid of its SRAM pins as the rows allow, and fixed until global placement ends. The flops keep twice their width free to their right from one another, so that they fill a third of their rows and leave room for the clock, repair and hold buffers beside them. A launch flop that drives the same pin of two macros (the address and data of HT0 and HT1, of HT2 and HT3, and of NP0 and NP1) stands between them.
- The floorplan check (``flow/check/floorplan_targets.py``) holds the placed design to an aspect within 1% of 1.6:1, utilisation from 54% to 62%, the orientations above, bank B within one row of the north edge, bank A on the south edge, a bank B channel of at least 100 um, no cell but macro ties in a halo, every signal pin on its edge and on Metal2 to Metal5, and grid layers that include Metal5 and TopMetal1 but not TopMetal2.

``flow/measure/congestion.py`` (``make measure-congestion``) maps the global route: it routes the global-route stage's database again with the stage's settings and reports, per 7.2 um gcell and layer, the demand against the capacity left after the adjustments and the blockages, the shares of gcells and of 21.6 um tiles over 80%, 90% and 100%, the ten worst tiles, and a map of the core by worst layer. It fails on a database without routing guides, when its sums of capacity, demand and overflow differ from the router's own table, and when the overflow differs from the stage's report (``make measure-congestion-broken``). In run r15_cts Metal2 and Metal3 carry 57.9% and 57.5% of their capacity and Metal4 and Metal5 27.0% and 27.5%, with overflow 0; the highest tiles lie in the array's centre and in the gaps between NP0 and NP1 and between NP1 and LT, not in bank B's channel.

Power grid
----------

``flow/floorplan/pdn.tcl`` builds a core grid and an SRAM grid on VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join VDD and their ``VSS!`` pins join VSS.

- Rails on Metal1, 0.44 um wide, following every row and extended to the ring.
- Vertical TopMetal1 stripes 5.0 um wide at a 60.0 um pitch and a 20.0 um offset, extended to the ring, with a via stack down to the Metal1 rails at every crossing.
- Horizontal Metal5 stripes 1.0 um wide over the standard cells, VSS and VDD alternating every 26.46 um (a pitch of 52.92 um a supply), joined to every TopMetal1 stripe of their net. Each lies half a row (1.89 um) from the nearest rail, so it crosses no rail and stays clear of the rails' via stacks. They take 5.4% of Metal5's routing resource at global route (run r14).
- A ring on Metal5 and TopMetal1, 5.0 um wide with 2.0 um spacing, 4.0 um outside the core, inside the core margin.
- Over each SRAM, with a 2.0 um halo, Metal5 stripes 2.0 um wide at a 15.0 um pitch and a 4.0 um offset. They cross the macro's upright Metal4 supply pins and join them to the TopMetal1 stripes above.
- The block's supply pins are the grid's TopMetal1 shapes. TopMetal2 carries nothing and is left to the chip.

Metal5 stripes that lie over the rails stop pdngen with PDN-0179, since they block the rails' via stacks to TopMetal1, so the stripes sit between the rails. The rails take their current at every TopMetal1 stripe. The floorplan check holds the grid to Metal5 stripes of each supply over the standard cells at most 60 um apart.

The static drop limit is 3% per rail. Sign-off's IR check in run r18_base measured a worst drop of 0.54 mV (0.045% of 1.2 V) on VDD, at a clock buffer at (1972.08, 1122.15 um), and 0.45 mV (0.038%) on VSS.

Clocking
--------

Both clocks enter on the south edge and are asynchronous to each other:

- clk_host, 8.0 ns (125 MHz) in the functional mode, clocks the command port, the command FIFO's storage and write pointer, and the synchronisers into its domain.
- clk_core, 7.5 ns (133.3 MHz) in the functional mode, clocks the rest of the block.
- In the scan shift mode both clocks run at 40 ns (25 MHz) with ``test_mode``, ``scan_en`` and ``rst_n`` held at 1.

The constraints (``flow/sdc``) and the base sign-off limits give every clock 0.225 ns of setup uncertainty and 0.040 ns of hold uncertainty in both modes, and 0.060 ns of hold uncertainty in the flight revision. Cell and net delays carry 5% derates (0.95 early, 1.05 late). The constraints drive each clock port, like every input, from an ``sg13g2_buf_4``. Clocks are ideal before the tree and propagated after it. The crossings between the clocks are bounded as listed under "Timing budgets".

The RTL instantiates its own clock gates, 176 of them in the synthesised netlist (run r4_place), each an ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

The clock tree (``flow/cts/cts.tcl``, settings in ``flow/settings.mk``):

The tree is planned from its sinks and the leaf-slew budget. clk_core has 5,765 registers on the ungated tree, 168 clock gates with 2 to 36 registers each (3,312 in all) and 10 SRAM clock pins over the 2.4 x 1.5 mm core; clk_host has 150 ungated registers and 8 gates. Sign-off allows 150 ps at a clock pin at typ_1p20V_25C.

- Buffers ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with ``sg13g2_buf_16`` at the root and on the trunk: at 300 um of clock wire and the next buffer (about 70 fF) its edge stays near 60 ps at slow_1p08V_125C.
- Leaf clusters of at most 8 sinks within a 60 um diameter, since Liberty's fanout limit of 8 binds clock nets too, each driven by an ``sg13g2_buf_8``. Eight registers within 60 um load a leaf buffer with about 55 fF, which ``sg13g2_buf_8`` drives in 42 ps at typ_1p20V_25C and 64 ps at slow_1p08V_125C. Left to itself the builder took ``sg13g2_buf_16`` for every buffer (3,011 in run r14), with twice the input capacitance and area for 13 ps less.
- No dummy loads. The builder's dummy loads even out the pin load of buffers at one level and ignore the wire; in run r14 they were 636 of clk_core's clock cells, each toggling as much input as a leaf buffer.
- Trunk buffers 300 um apart. At 100 um the tree had 13 to 14 buffers from root to register and 2.68 to 3.12 ns of insertion at slow_1p08V_125C at the clock-tree stage (run r14); each stage costs about 0.12 ns of buffer for 0.01 to 0.02 ns of wire.
- The clock gates stay on the builder's macro tree in clusters of at most 150 um diameter (left unbounded, the builder clustered its sinks across up to 1.6 mm). The builder balances that tree one cluster of gates at a time, and in run r14 the gates' register groups landed 0.07 ns early to 0.36 ns late against the ungated registers. Each gate is then trimmed on its own (``flow/cts/gate_clocks.tcl``): an early gate gets ``sg13g2_buf_2`` delay stages of about 0.13 ns at slow_1p08V_125C at its clock pin, a late gate moves up the gate tree within 400 um, an error of 0.04 ns stands, and where every gate of a clock is late the ungated registers are delayed instead (clk_host). At the clock-tree stage each gate's group then lies -0.06 to +0.10 ns from the ungated mean.
- The SRAM clock pins are on the register tree (``flow/cts/sram_clocks.tcl``). They are taken off the clock before the tree is built. Once it stands, each pin gets a buffer of the leaf buffers' size beside the leaf buffer of the register tree nearest to it whose input net has fewer than 8 loads, on that input net. An SRAM is then clocked one stage down the same tree as its capture flops. On the builder's macro tree the SRAMs had been clocked from 0.035 ns before to 0.167 ns after the registers' mean at slow_1p08V_125C (run r9_route).
- No non-default rule, since with one the timing repair after the tree stops on ODB-0445.
- A register that the builder leaves on a trunk net gets an ``sg13g2_buf_4`` of its own beside it (``flow/cts/trunk_sinks.tcl``). In run r6 one such clock pin saw 235 ps at typical against sign-off's 150 ps.
- After the tree the flow reads its constraints again, so that the clocks propagate and the port budgets count from the registers' mean clock arrival.

The planned tree against run r14's, with the global-route estimate on run r15's placement (run r15_cts) and the clock-tree stage's estimate on run r14's; insertion is taken midway between the early and late arrival, and power uses OpenSTA's default activity (clocks toggle twice a period, other nets 0.1 times), not the bench workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14, clock-tree stage
     - Run r15_cts, global route
   * - clk_core registers, insertion min / mean / max, slow_1p08V_125C
     - 2.684 / 2.798 / 3.123 ns
     - 1.796 / 1.887 / 2.042 ns
   * - clk_core register skew, slow_1p08V_125C / fast_1p32V_m40C
     - 0.439 / 0.187 ns
     - 0.245 / 0.126 ns
   * - clk_core SRAM clock pins from the register mean, slow_1p08V_125C
     - -0.061 to +0.048 ns
     - -0.037 to +0.058 ns
   * - clk_host registers, insertion min / mean / max and skew, slow_1p08V_125C
     - 1.958 / 2.162 / 2.247 ns, 0.289 ns
     - 1.545 / 1.642 / 1.820 ns, 0.275 ns
   * - clock buffers, clk_core (trunk / leaf / dummy loads)
     - 3,288 (1,007 / 1,645 / 636)
     - 2,199 (574 / 1,625 / 0)
   * - clock buffers, clk_host (trunk / leaf / dummy loads)
     - 562 (261 / 288 / 13)
     - 368 (80 / 288 / 0)
   * - clock trees' share of the block's power, slow_1p08V_125C / fast_1p32V_m40C
     - 42.7 mW, 16.8% / 67.6 mW, 17.7%
     - 27.6 mW, 10.5% / 42.4 mW, 10.9%

``flow/measure/clock_tree.tcl`` reports the buffers, the slowest clock-pin edge and the tree's share of power for each clock at each corner, beside the insertion and skew of ``flow/measure/clocks.tcl``; it fails on a database without a tree (``make measure-clock-tree-broken``). The builder still builds the buffers under each clock gate from ``sg13g2_buf_16`` (1,205 of clk_core's 2,199 in run r15_cts); without ``sg13g2_buf_16`` in its list it kept 1,007 of them and lost 0.12 ns of setup at global route, so the list stays.

After routing, the useful-skew stage clocks a few registers later where setup needs it, as described under "Closure on the routed database". The final database of run r14 has 3,011 clock buffers, and every clock pin meets sign-off's 150 ps slew at typ_1p20V_25C (run r14_base). Insertion delay and skew in run r14, on the final database with flow extraction, taken midway between the early and late arrival so that the derates cancel:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion, slow_1p08V_125C (min / mean / max)
     - Skew, slow_1p08V_125C
     - Insertion, fast_1p32V_m40C (min / mean / max)
     - Skew, fast_1p32V_m40C
   * - clk_core registers (9,077 pins)
     - 2.484 / 2.670 / 3.021 ns
     - 0.537 ns
     - 1.089 / 1.167 / 1.303 ns
     - 0.214 ns
   * - clk_core SRAM clock pins (10)
     - 2.620 / 2.669 / 2.779 ns
     - -0.050 to +0.109 ns from the register mean
     - 1.139 / 1.171 / 1.247 ns
     - -0.028 to +0.080 ns from the register mean
   * - clk_host registers (1,174 pins)
     - 1.666 / 1.791 / 1.863 ns
     - 0.197 ns
     - 0.730 / 0.797 / 0.831 ns
     - 0.101 ns

With the SRAMs on the builder's macro tree (run r9_route) the clk_core registers spread over 0.389 ns at slow_1p08V_125C (2.643 to 3.031 ns). With the SRAMs on the register tree the latest registers arrive as before and the earliest 0.16 ns sooner, so the spread is 0.537 ns. Setup and hold are met with it in both modes at every corner (run r14_base).
Closure on the routed database
------------------------------

Three scripted stages follow detailed routing in the base revision. The repair (``flow/route/eco.tcl``) reads the routed database's extraction, repairs transition, capacitance, setup and hold with margins, and reroutes only the nets that it changed: those of added, resized or moved cells and those whose pins changed. The useful-skew stage (``flow/route/skew.tcl``) then reads the extraction again and clocks a register later when its input path is still under 0.05 ns at slow_1p08V_125C and its fan-out and input hold have room: the register's clock pin moves from the leaf net to a buffer of its own. Hold keeps 0.10 ns at fast_1p32V_m40C, which covers the flight revision's 20 ps of extra hold uncertainty.

The repair runs one pass for each setup margin of ``ECO_SETUP_MARGIN``, in one process. Before its first incremental global route it loads the routed database's guides into the global router (``grt::have_routes``), and it stops with a message if a signal net then has no route. A buffer that the setup repair removes merges two nets, and the router joins their global routes at the buffer's pins; without the guides it held no route for one of them and stopped on GRT-0703 whenever the pins lay in two gcells (the second pass of run r8). With the guides, removing such a buffer on run r14's repaired database, in a fresh process, after an incremental route and after a detailed route with antenna repair, finished each time. The flow runs one pass at 0.15 ns. In a trial on run r14's routed database at 4 threads, a second pass at 0.25 ns raised setup on extraction from +0.127 to +0.163 ns at slow_1p08V_125C and hold from +0.028 to +0.031 ns at fast_1p32V_m40C, routed 1,414 wires again with 0 DRC and 0 antenna violations, and took 43 minutes. One pass leaves setup at +0.127 ns in that trial, and the useful-skew stage takes the endpoints still under 0.05 ns. The useful-skew, SRAM load and flight stages insert buffers and remove none (the flight's setup repair runs with ``-skip_buffer_removal``), so they start their incremental routes without loading the guides.

The SRAM output load stage (``flow/route/loads.tcl``) reads the extraction once more and puts an ``sg13g2_buf_4`` in front of every SRAM output whose net exceeds 80% of the SRAMs' 0.064 pF limit at slow_1p08V_125C with max RC. The repair leaves nets that a macro drives alone, and in run r14 two of HT1's read-data nets, whose capture flops the placer had put 220 um from the pins, came to 66.7 and 66.4 fF. The stage buffered 10 nets, after which the worst of those pins drives 10.2 fF (run r14).

Flight revision
---------------

The flight revision is the base's routed database changed by a script (``eco/flight/eco.tcl``), so that make rebuilds the base unchanged. Its constraints are the base's with 60 ps hold uncertainty and a 0.6 ns transition limit, and it has its own sign-off configuration, whose ``[frozen]`` table holds ports, pins, outline, logic and the clock tree to the base's final database. The script runs in four passes, each on the extraction of the database before it (the fourth since run r15_cts, whose third pass's reroute left one net at 0.628 ns, a net whose estimate crossed the latency table's macro while its route goes round it; in a trial the fourth pass buffered it and left no net over 0.6 ns, setup +0.376 ns and hold +0.013 ns at 60 ps on its extraction; run r16's four passes end the same way and its flight sign-off passes):

- from the second pass on, give every net that the pass before left over 0.6 ns on its extraction an ``sg13g2_buf_4`` beside its driver, since its routed wire is longer than the repair's estimate;
- repair transition to 10% (first pass) or 15% (later passes) under 0.6 ns, then setup to 0.15 ns at slow_1p08V_125C, then hold to 20 ps over 60 ps of uncertainty, by resizing and added buffers only (the transition repair's buffer chains on the timestamp fan-out left -0.174 ns of setup after the second pass of run r14 before the setup repair was added);
- legalise the resized cells of the base within 18 um and two rows of where they stood in the base (every move under 20 um), the other cells locked and the added cells parked outside the core;
- where the rows are too full, let the unchanged cells but the clock tree's make room within the same bounds, and undo the resizes near any cell that still finds no site, buffering those nets instead;
- place the added cells wherever the rows have room, and reroute the nets of every added, resized or moved cell.

Its own check (``eco/flight/targets.py``) holds the result to fewer than 3% of the base's instances added or resized, no base cell removed or moved over 20 um, no macro moved, and hold buffers under 8% of the standard-cell area.

Review
------

The table holds every requirement that can be checked, every risk that the requirements name, and every design-review finding, each against the test or run that answers it. Its figures come from run r18: ``make signoff THREADS=8 RECORD=--record`` from a clean checkout of commit 185a61f, which builds both revisions and signs each off (r18_base and r18_flight, with extracted parasitics, max RC at slow_1p08V_125C, min RC at fast_1p32V_m40C and 5% OCV), and the release sign-offs ``signoff run --release`` of both configurations on that build at commit c144fe2 (r18_release_base, 31 checks, and r18_release_flight, 32 checks, both SIGNOFF PASS). Bench figures are from sign-off's bench check in run r18_base, on the RTL of 185a61f, unless a row names a release sign-off, whose bench adds the refill order cases. Rows that name run r4_place hold placed figures from that run (commit 433e19b, with placement parasitics and ideal clocks); the sign-off figures beside them are run r18's.

.. list-table::
   :header-rows: 1
   :widths: 12 34 27 27

   * - Item
     - Requirement or risk
     - Answered by
     - State
   * - clk_core
     - 133.3 MHz (7.5 ns) setup at the slow corner with OCV.
     - Sign-off timing, run r18_base
     - met, +0.280 ns worst setup slack at slow_1p08V_125C with max RC in run r18_base; +0.335 ns in run r18_flight
   * - clk_host
     - 125 MHz (8.0 ns), asynchronous, on the FIFO write side only.
     - Sign-off timing, run r18_base
     - met, +2.551 ns worst clk_host setup slack at slow_1p08V_125C with max RC in run r18_base
   * - Scan shift
     - 25 MHz (40 ns) on both clocks in the shift mode.
     - Sign-off timing of the shift mode, run r18_base
     - met, +28.40 ns worst clk_core setup slack at slow_1p08V_125C in the shift mode in run r18_base
   * - Setup uncertainty
     - 225 ps on every clock.
     - Flow and sign-off constraints; sign-off check ``sdc``, run r18_base
     - met, 0.225 ns on both clocks in both modes, and the sdc check passes in run r18_base
   * - Hold, base
     - Hold met with 40 ps uncertainty at the fast corner.
     - Sign-off timing, run r18_base
     - met, +0.028 ns worst hold slack at fast_1p32V_m40C with min RC and 40 ps (``cmd_data[46]`` to its port register) in run r18_base
   * - Hold, flight
     - Hold met with 60 ps uncertainty at the fast corner after the ECO.
     - Flight sign-off, run r18_flight
     - met, +0.017 ns worst hold slack with 60 ps at fast_1p32V_m40C with min RC in run r18_flight
   * - Transition, base
     - At most 1.0 ns on core nets.
     - Sign-off check ``electrical``, run r18_base
     - met, no pin over its slew, capacitance or fanout limit in run r18_base; worst slew 0.469 ns at slow_1p08V_125C (an SRAM data input of the latency table); the SRAM load stage found no net to buffer (largest SRAM output net 20.8 fF against 64 fF)
   * - Transition, flight
     - At most 0.6 ns on core nets after the ECO.
     - Flight sign-off check ``electrical``, run r18_flight
     - met, no pin over 0.6 ns in run r18_flight, from 328 nets over 0.6 ns on the base before the ECO (flow extraction, run r18)
   * - Hold buffers
     - Under 8% of cell area after the ECO.
     - Flight ECO target check (``make flight-targets``), run r18
     - met, hold buffers 0.78% of the standard-cell area in run r18's flight revision
   * - Input delay
     - Command port 3.2 ns of clk_host and completion port 3.4 ns of clk_core.
     - Sign-off checks ``constrained`` and ``slack``, run r18_base
     - met, no setup or hold endpoint fails in either mode at any corner in run r18_base
   * - Output delay
     - Dispatch port 3.8 ns of clk_core.
     - Sign-off checks ``constrained`` and ``slack``, run r18_base
     - met, no setup or hold endpoint fails in either mode at any corner in run r18_base
   * - Modes
     - Functional and scan shift modes, with full scan and clock gating.
     - Sign-off timing in both modes, run r18_base
     - met, setup +0.280 ns in the functional mode and +28.40 ns in the shift mode at slow_1p08V_125C with max RC, hold met in both modes at every corner in run r18_base
   * - Outline
     - Rectangle of 1.6:1 east-west from a 56% starting utilisation.
     - Floorplan check (``make check-floorplan``), run r4_place; sign-off goal ``die_area_um2``, run r18_base
     - met, core 2,376.96 x 1,489.32 um (1.596:1) from 56.0% at the outline in run r4_place; die 2,417.28 x 1,534.68 um (3,709,751 um2) at the goal in run r18_base
   * - Pins
     - Command and configuration west, dispatch and completions east, clocks and scan south.
     - Floorplan check, run r4_place; pin measurement (``flow/measure/sram_pins.py``) and detailed-route logs, run r18
     - met, no signal pin off its planned edge; all 323 port pins on a track of their layer and all 2,180 SRAM signal pins with their centre on a 0.42 um horizontal track (16 on a 0.48 um Metal2 column, which their 5 nm grid allows no more); 0 DRT-1010 messages in detailed route, repair, useful skew and SRAM load stage (run r18)
   * - Layers
     - Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip.
     - Sign-off checks ``routing`` and ``grid``, run r18_base
     - met, signal wire on Metal2 to Metal5 only (5,918,600 um in all), none on TopMetal1 or TopMetal2, 0 nets above Metal5 and 0 supply nets above TopMetal1 in run r18_base
   * - IR drop
     - Static drop at most 3% per rail.
     - Sign-off check ``ir``, run r18_base
     - met, 0.045% (0.54 mV) on VDD and 0.038% (0.45 mV) on VSS in run r18_base
   * - Admission rate
     - One admission every 2 cycles, sustained.
     - Bench run ``workload`` (``admit_interval``), sign-off check ``bench``, run r18_base
     - met, 2.000 cycles
   * - Completion rate
     - One completion every 2 cycles, sustained.
     - Bench run ``workload`` (``cpl_interval``), sign-off check ``bench``, run r18_base
     - met, 2.000 cycles
   * - Correction latency
     - A completion's correction reaches the selection within 6 cycles.
     - Bench run ``workload`` (``correction_cycles``), sign-off check ``bench``, run r18_base
     - met, 5 cycles against the limit of 6
   * - Refill order
     - Any command already past its target goes ahead of all others; a command behind its die's refill is loaded in the order in which commands reached the heads of their dies' queues, with the shared places that the interface note (Ordering rules) states, and takes part in the selection within 18 x N_DIES cycles of being ready.
     - Bench run ``late_refill`` and the held-command check in every bench run, sign-off check ``bench``, run r18_base and r18_record_base; ``make refill-broken`` (CI)
     - met, H2 admitted 6 cycles after H1 with no class 1 command between, with every die as H's die; the late commands behind a backlog leave in acceptance order; the held-command check judged 33 pairs of a late command and a later command that meets its target in the late_refill run, the worst admitted 8 cycles after the late one was ready, against the bound of 432 cycles (run r18_record_base); it fails on the broken copy of make refill-broken (die 0's late command held 471 cycles)
   * - Busy-until update
     - The 24-bit compare-select and add completes in one cycle.
     - Bench run ``one_die``, placed timing of the predictor keys, run r4_place, and sign-off timing, run r18_base
     - met, +0.26 ns on the predictor keys at slow_1p08V_125C at placement (run r4_place), and no setup endpoint fails at slow_1p08V_125C with max RC in run r18_base
   * - Scan
     - Full scan in eight chains, none mixing clocks, within 10% in length.
     - Scan report and ``make gate-checks`` on run r18's final netlist
     - met, 7 chains of 1,301 to 1,302 flops on clk_core and 1 of 1,174 on clk_host (9.8% spread) in run r18; the refill order is held to 3 bits a die for this (run r17, with 276 more flops, had 12.0%)
   * - Gate-level checks
     - A scan flush passes through every chain, and no control output is unknown after reset.
     - ``make gate-checks`` on the final netlists of both revisions, run r18
     - met, the flush passes on all 8 chains and the four-state reset check passes on both final netlists, and each broken copy fails as expected (run r18)
   * - ECO limits
     - Under 3% of instances added or resized, no cell moved over 20 um, setup non-negative at the slow corner.
     - Flight ECO target check and flight sign-off timing, run r18 and run r18_flight
     - met, the ECO's four passes added 384 cells and resized 917 of 111,215 base instances (1.17%), none removed, 299 moved, the farthest 17.22 um, no macro moved, hold buffers 0.78% of the cell area in run r18_flight
   * - ECO equivalence
     - The ECO netlist is proved equivalent to the unchanged RTL.
     - Flight sign-off checks ``equiv``, ``rtl`` and ``frozen``, run r18_flight
     - met, the flight netlist is equivalent to the synthesised netlist and to the RTL, and ports, logic, clock tree, pins and outline equal the base's in run r18_flight
   * - Size
     - About 31,000 placed cells, with 24 to 48 dies allowed.
     - Sign-off figures, run r18_base
     - miss, 111,208 cells without fillers after routing in run r18_base at N_DIES = 24, the lowest value allowed
   * - Size check
     - The sign-off size check compares the synthesised logic cells with its own bar.
     - Sign-off check ``size``, run r18_base
     - met, 90,690 logic cells (at most 93,000) and 99,438 synthesised cells in run r18_base
   * - Bench
     - The self-checking testbench passes on the RTL.
     - Sign-off check ``bench``, run r18_base
     - met, every bench run passes on the RTL of 185a61f in run r18_base, and with the later bench (refill order cases in late_refill) in r18_release_base and r18_release_flight
   * - Model
     - The reference model passes its unit tests.
     - ``python3 -m pytest model`` (CI)
     - met, 36 of 36 tests pass
   * - Next-pointer integrity
     - A single-copy parity error takes the intact copy and counts ``ERR_NP``; both copies bad is fatal for the die alone, counts ``ERR_LINK`` and sets its ``FATAL`` bit until reset.
     - Upset bench, an extra bench of sign-off that inverts bits of each NP copy in the SRAM model's array (sign-off checks ``coverage`` and ``mutants``, ``make upset``); ``make upset-broken`` on the RTL with ``copy1_ok`` tied to 1
     - met, passes on the RTL of 185a61f (two upsets in each copy and one in both, at the head word of a three-command list); catches ``copy1_ok`` stuck at 1 in run r18_base's mutants check, and fails on the broken copy (CI)
   * - Coverage
     - The benches reach 90% of the RTL's lines and of its branches.
     - Sign-off check ``coverage``, run r18_base and the release sign-off r18_release_base
     - met, 100% of lines and 99.6% of branches with the upset bench in run r18_base; 99.7% of lines and 98.8% of branches by the main bench alone in r18_release_base, which is what counts at a release
   * - Mutants
     - The benches catch the drawn mutants over all modules and in control logic.
     - Sign-off check ``mutants``, run r18_base and the release sign-off r18_release_base
     - met, 30 of 30 and 19 of 20 in control logic (95%, against the bar of 70%) caught by the main bench alone in r18_release_base and r18_release_flight, as a release counts them; the control survivor, 109 (``copy1_ok`` stuck at 1), is caught by the upset bench (20 of 20 in control logic with it in run r18_base)
   * - Gate-level bench
     - The bench passes on the synthesised and final netlists.
     - Sign-off check ``gatesim``, run r18_base and run r18_flight
     - met, every bench run passes on the synthesised and final netlists from three random starts and from all ones in both
   * - Equivalence
     - The final netlist is proved equal to the synthesised netlist and the RTL.
     - Sign-off checks ``equiv`` and ``rtl``, run r18_base
     - met, both checks pass on the final netlist in run r18_base, with every compare point of the RTL check proved (run r14_base left 2 of 32,595 on random cycles, cured by d355cf8)
   * - Crossings
     - Every crossing has a listed scheme, and the netlist has no structural fault.
     - Sign-off checks ``crossings`` and ``structure``, run r18_base and run r18_flight
     - met, both checks pass on both final netlists
   * - Clock tree
     - Clocks are propagated through a built tree.
     - Sign-off check ``clocks``, run r18_base; clock measurement (``flow/measure/clocks.tcl``), run r18
     - met, every clock pin under 150 ps at typ_1p20V_25C (worst 88.5 ps) in run r18_base; clk_core register skew 0.313 ns at slow_1p08V_125C, SRAM clock pins -0.068 to +0.069 ns from the register mean (flow extraction, run r18), against 0.537 ns in run r14
   * - Routing
     - Every net routed with no open, short or antenna violation.
     - Sign-off checks ``routing`` and ``antenna``, run r18_base and run r18_flight
     - met, 0 of 109,500 signal nets open, no short, no router marker and no antenna violation in run r18_base; the same in run r18_flight
   * - Extracted timing
     - Setup and hold in both modes at both corners with extracted parasitics and 5% OCV.
     - Sign-off checks ``corners``, ``parasitics`` and ``slack``, run r18_base
     - met, setup +0.280 ns at slow_1p08V_125C with max RC, shift-mode setup met, hold met at every corner in run r18_base
   * - DRC and LVS
     - The GDS is clean in DRC and LVS with no waiver.
     - Sign-off checks ``drc`` and ``lvs``, run r18_base and run r18_flight; ``make drc-extra``, run r18
     - met, DRC clean with the kit deck (extra rules left out as at a release of this size) and LVS clean in both; the drc check with the kit's extra rules passes on the base and the flight GDS of run r18 (110 and 134 minutes on 4 threads, ``runs/r18/drc_extra_base.txt``, ``runs/r18/drc_extra_flight.txt``); the density rules are not checked by either
   * - Sign-off
     - Both revisions give SIGNOFF PASS at their own limits.
     - ``make signoff THREADS=8 RECORD=--record`` from a clean checkout, run r18 (run r18_base, run r18_flight); ``signoff run --release`` on both at c144fe2 and at a54034a, r18_release_base and r18_release_flight
     - met, SIGNOFF PASS for both revisions from one command on a clean checkout of 185a61f (run r18: r18_base 29 checks, r18_flight 30), and in both release sign-offs (31 and 32 checks)
   * - Risk, selection
     - The selection tree gathers the slack values of a flop array spread across the block.
     - Placed timing of the selection, run r4_place, and sign-off timing, run r18_base
     - met, no setup endpoint fails at slow_1p08V_125C with max RC in run r18_base
   * - Risk, fan-out
     - The timestamp and the class targets fan out to every predictor.
     - Placed timing of the predictor keys, run r4_place, and sign-off timing, run r18_base
     - met, +0.26 ns at slow_1p08V_125C at placement, and no setup endpoint fails at slow_1p08V_125C with max RC in run r18_base
   * - Risk, refill
     - The head-refill path runs from the macros across the block to the array.
     - Placed timing of the macro reads and the refill choice, run r4_place, and sign-off timing, run r18_base
     - met, no setup endpoint fails at slow_1p08V_125C with max RC in run r18_base, whose worst path (+0.280 ns) ends at a predictor key; the refill choice in batches keeps the late free-entry inputs to one prefix OR per batch
   * - Risk, hold room
     - At high utilisation there is little room for the ECO's hold buffers.
     - Density measurement (``flow/measure/density.py``) and flight ECO record, run r18
     - met, densest 40 x 20 um window 0.954 after routing with 1,692 windows over 0.90 (run r18; 0.993 and 19,094 in run r14), and the flight ECO's four passes stayed within its limits (``make flight-targets``)
   * - DR-1
     - Ingress and refill race on one die.
     - Bench run ``race``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - DR-2
     - Dispatch back-pressure overruns the skid buffer.
     - Bench run ``backpressure``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - DR-3
     - The latency table cannot hold program and erase times.
     - Model tests, bench run ``train``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f; the model tests pass (CI)
   * - DR-4
     - Admission and correction write busy-until in the same cycle.
     - Bench run ``race`` (offsets -3 to +3), sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - DR-5
     - The die just admitted cannot win the next slot.
     - Bench run ``one_die``, sign-off timing, run r18_base
     - met, the bench run passes in run r18_base and no setup endpoint fails at slow_1p08V_125C with max RC
   * - DR-6
     - The single-die refill rate was overstated.
     - Bench run ``one_die`` (``one_die_interval``), sign-off check ``bench``, run r18_base
     - met, 6 cycles in run r18_base
   * - DR-7
     - Timestamp wrap at long idles, long holds and large targets.
     - Bench runs ``wrap`` and ``config``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - DR-8
     - Completions during the table sweep and for dies with nothing in flight.
     - Bench runs ``reset`` and ``config``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - DR-9
     - The core was sized at 69% utilisation.
     - Utilisation report and global route, run r18
     - met, 61.7% utilisation after routing and global-route overflow 0 (Metal2 57.9%, Metal3 58.0%, Metal4 26.2%, Metal5 29.5%) in run r18
   * - DR-10
     - Bank B faced a channel with no rows.
     - Sign-off timing and electrical check, run r18_base
     - met, no setup path fails at slow_1p08V_125C with max RC and no pin is over its slew or capacitance limit in run r18_base; bank B's capture flops lie within 47.8 um of their pins (run r18)
   * - SR-1
     - An admission hid the other dies of its group for one slot.
     - Bench run ``order``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f
   * - SR-2
     - An overrun was counted twice.
     - Model test, bench run ``order``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f; the model tests pass (CI)
   * - SR-3
     - A registered ``dsp_ready`` cannot tell whether the word on the port moved.
     - Bench run ``backpressure``, sign-off timing, run r18_base
     - met, the bench run passes in run r18_base; ``dsp_ready`` to the dispatch queue has +1.82 ns of setup slack at typ_1p20V_25C and no setup endpoint fails at slow_1p08V_125C with max RC
   * - SR-4
     - The correction subtracted the table's current p.
     - Model test, bench run ``order``, sign-off check ``bench``, run r18_base
     - met, passes in sign-off check ``bench`` of run r18_base on the RTL of 185a61f; the model tests pass (CI)
