BATROUN-DAU hand-off
====================

This note is for the engineer who integrates BATROUN-DAU into a chip. It lists what is delivered for the industrial (base) and flight revisions, how to rebuild it, and what the chip must provide. The behaviour at the ports is in the interface note; the design and the flow are in the specification. Figures come from run r18 (``make signoff THREADS=8 RECORD=--record`` from a clean checkout of commit 185a61f) unless a row names another run. The tables under "Figures of the release run" are generated from that run's build by ``make handoff-tables`` (``flow/report/handoff_tables.py``).

Deliverables
------------

Each revision is delivered as one set of views of the same block, level ``batroun_dau``, die 2,417.28 x 1,534.68 um. The base revision is the industrial part; the flight revision is the base's routed database after the flight ECO (see "Flight revision").

.. list-table::
   :header-rows: 1

   * - View
     - File (under ``build/flow/views/`` for the base, ``build/flow/flight/views/`` for the flight revision)
     - Committed
   * - Layout
     - ``batroun_dau.gds``
     - no (sha256 below)
   * - DEF
     - ``batroun_dau.def``
     - no
   * - Final database (OpenROAD)
     - ``batroun_dau.odb``
     - no (sha256 below)
   * - Gate netlist, logic cells only
     - ``batroun_dau.v``
     - no
   * - Gate netlist with physical cells (fillers, antenna cells, ties)
     - ``batroun_dau_phys.v``
     - no
   * - Parasitics at max RC (slow corner), min RC (fast corner) and nominal RC
     - ``batroun_dau_max_rc.spef``, ``batroun_dau_min_rc.spef``, ``batroun_dau_nom_rc.spef``
     - no
   * - Constraints of each mode, self-contained
     - ``batroun_dau_func.sdc``, ``batroun_dau_shift.sdc``
     - yes
   * - Abstract
     - ``batroun_dau.lef``
     - yes
   * - Timing models
     - ``batroun_dau_slow_1p08V_125C.lib``, ``batroun_dau_typ_1p20V_25C.lib``, ``batroun_dau_fast_1p32V_m40C.lib``
     - yes

The committed views lie in ``views/base`` and ``views/flight``. Both sign-off configurations list them as rebuilt views, so sign-off fails when a rebuild gives a view that differs from the committed one.

Rebuilding:

- ``make signoff THREADS=8`` builds both revisions from the RTL to their views and sign-offs (4 hours 27 minutes on 8 threads in run r18). ``make views`` and ``make flight-views`` rebuild the views of one revision from its final database. ``make views-commit`` and ``make flight-views-commit`` copy the small views into ``views/``.
- The sha256 figures below are those of run r18's build at ``THREADS=8`` with this machine's OpenROAD, Yosys and KLayout. The flow of run r16 rebuilt byte for byte (its base equal to an earlier build of the same flow, its flight build equal to a 4-thread build) and writes the GDS without timestamps; run r18 was built once, so its repetition was not checked.

Timing models:

- Each Liberty model is written by OpenROAD's ``write_timing_model`` from the routed database and that corner's parasitics, in a session with that corner alone, since with several corners loaded the fast model got the slow corner's delays.
- The models are written from constraints without a driving cell on the inputs, since ``write_timing_model`` would count the driver into every arc.
- ``make model-check`` times the routed block flat at each corner and compares every input's setup and hold, every output's clock-to-output and the clock insertion with the model's arcs; the tolerance is 2 ps, the rounding of the model's tables. It fails on a copy of the model with one arc moved by 10 ps (``make model-check-broken``).

Pins
----

All 323 signal and clock ports are on the block's edges, each on a routing track of its layer:

- West, Metal3: the command port (``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``).
- East, Metal3: the dispatch port on the lower part (``dsp_valid``, ``dsp_ready``, ``dsp_data[127:0]``), the completion port above it (``cpl_valid``, ``cpl_ready``, ``cpl_data[39:0]``).
- South, Metal4, between the two bank A macros: ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``clk_host``, ``clk_core``, ``rst_n``, ``scan_out[7:0]``.
- North: no signal pin.

Every port is registered next to its pin with no logic between pin and flop, except ``dsp_ready``, which drives the enable of the dispatch output register within its 3.4 ns input budget. The budgets count from the clock at the registers: the self-contained constraints give each input and output delay a ``-reference_pin`` at a register's clock pin, so that the budget holds from the clock's arrival inside the block. At the top level the timing models carry the same budgets as setup, hold and clock-to-output arcs from the clock port.

Assumed environment: every input is driven by an ``sg13g2_buf_4`` and every output drives the load given in the pin table. The pin table with positions is under "Figures of the release run".

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - ``clk_core``
     - 7.5 ns (133.3 MHz)
     - 40 ns (25 MHz)
     - everything but the command port and FIFO write side
   * - ``clk_host``
     - 8.0 ns (125 MHz)
     - 40 ns (25 MHz)
     - the command port, the command FIFO's storage and write pointer, and the synchronisers into that domain

The two clocks are asynchronous. Both constraints and the sign-off limits give every clock 0.225 ns of setup uncertainty and 0.040 ns of hold uncertainty (0.060 ns in the flight revision), and 5% early and late derates on cells and nets. The clock trees are built inside the block from its clock ports. The Liberty models give the insertion from the clock pin's own edge; the flow's constraints drive each clock port from an ``sg13g2_buf_4``, which adds about 0.3 ns at slow_1p08V_125C into the block's clock net (compare the two insertion tables under "Figures of the release run"). The chip balances its own tree to the models' insertion plus the delay of its own clock driver into the block's pin.

Crossings between the clocks:

- The command FIFO's Gray read and write pointers and the end of the table sweep (which opens ``cmd_ready``) each pass through two flops of the receiving clock.
- The FIFO rows, written in clk_host, are read into clk_core only once the synchronised write pointer shows them written (a qualified crossing).
- Every crossing path is bounded to 7.5 ns with clock latency ignored, and carries no hold check.

Reset: ``rst_n`` is asserted asynchronously and released through one two-flop synchroniser per clock (``u_rst_core``, ``u_rst_host``). It must stay low for at least 16 ns. Each domain leaves reset two of its own clock edges after ``rst_n`` rises; the block then writes its latency table with ``cmd_ready`` and ``cpl_ready`` low. ``cpl_ready`` first rises at the 260th clk_core rising edge after ``rst_n`` rises in functional mode, and ``cmd_ready`` after the end of the table sweep has crossed into clk_host. The reset path from the pin is bounded to 7.5 ns with no hold check.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast). Its supply pins are the grid's TopMetal1 shapes:

- Vertical TopMetal1 stripes 5.0 um wide over the full core height, VDD and VSS alternating every 30 um (a 60.0 um pitch for each supply).
- A ring on Metal5 and TopMetal1, 5.0 um wide with 2.0 um spacing, 4.0 um outside the core, inside the 20 um core margin.
- Inside: horizontal Metal5 stripes 1.0 um wide over the standard cells, a 52.92 um pitch for each supply, joined to every TopMetal1 stripe of their net; Metal5 stripes over each SRAM join its upright Metal4 supply pins; Metal1 rails on every row.

The chip straps the block from TopMetal2: horizontal TopMetal2 stripes across the block's TopMetal1 stripes, with TopVia2 on every crossing of the same net. TopMetal2 carries nothing inside the block and is left to the chip. The static drop and the power at the bench workload are under "Figures of the release run"; sign-off's drop analysis feeds the grid at its TopMetal1 stripes.

Tracks, layers and blockages
----------------------------

Tracks: the block routes on the kit's own tracks from the die's origin: Metal1, Metal3 and Metal5 horizontal at 0.42 um, Metal2 and Metal4 vertical at 0.48 um, offset 0. The die is 5,036 sites of 0.48 um wide and 3,654 tracks of 0.42 um high. A chip that routes on the kit's tracks from its own origin reaches every port on a track when it places the block at a multiple of 0.48 um in x and of 0.42 um in y, in any orientation.

Layers: signals use Metal1 to Metal5 (Metal1 for cell pins and rails only). The grid uses Metal5 and TopMetal1. TopMetal2 is free.

Abstract: ``batroun_dau.lef`` is a hard block (CLASS BLOCK) with every port's pin shape, the supply pins as TopMetal1 stripes, and obstructions on Metal1 to Metal5 and TopMetal1 over the core, so the chip routes over the block on TopMetal2 only, and to the signal pins from outside the die's edge on their own layer.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case settings
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - clk_core 7.5 ns, clk_host 8.0 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``rst_n`` = 1
     - both 40 ns

Full scan: every flop is a scan flop, stitched into eight chains, seven on clk_core and one on clk_host, none mixing clocks and none ending on a synchroniser's first stage. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``; the chain table is under "Figures of the release run". In test mode the reset synchronisers are bypassed and the clock gates are held open by ``scan_en``. The scan ports have 8 ns of the 40 ns shift period as input and output budget. ``make gate-checks`` flushes a pattern through every chain of the final netlist and checks that no control output is unknown after reset.

Flight revision
---------------

The flight revision is the base's routed database changed by the flight ECO's four passes (``eco/flight/eco.tcl``): transition repair to under 0.6 ns, setup repair to 0.15 ns at slow_1p08V_125C, and hold repair to 20 ps over 60 ps of hold uncertainty at fast_1p32V_m40C, by resized and added cells only, with the changed cells legalised within 20 um of where they stood. Its ports, pins, outline, macros, logic and clock tree equal the base's; sign-off's frozen check holds them, and its equivalence checks prove the flight netlist equal to the base's synthesised netlist and to the same RTL. The counts of added, resized and moved cells, the farthest move and the hold buffers' share of the area are under "Figures of the release run".

Size
----

The first estimate was about 31,000 placed cells. At N_DIES = 24, the lowest value the requirements allow, the block comes to the cell count in the size table under "Figures of the release run", most of it in the predictor array (``u_pred_array``) and the command FIFO (``u_cmd_fifo``). The outline was fixed at RTL freeze from the synthesised area, so the block meets its outline and utilisation targets at that size; the count against the estimate stays a listed miss.

Open items and what was not run
-------------------------------

Listed, with cause:

- Size: the block is about 3.5 times the first estimate of 31,000 placed cells (size table), most of it in the predictor array and the command FIFO at N_DIES = 24, the lowest value the requirements allow.
- Antenna values: the abstract carries no antenna gate or diffusion areas on its pins (OpenROAD's ``write_abstract_lef`` writes none), so a chip router's antenna check does not see the gates behind the block's inputs. Every input port drives flops next to its pin. The chip checks the nets into the block on the merged GDS with the kit's antenna deck, or puts an ``sg13g2_antennanp`` beside each pin of the block at the top.
- Clock tree: the builder puts ``sg13g2_buf_16`` under the clock gates (1,205 of clk_core's 2,232 buffers in run r18), and the densest placement windows after the tree hold them.
- Launch flops that drive the same address or data pin of two SRAMs stand between the two macros, up to about 540 um from the farther pin; their paths meet timing with margin (the SRAM address has several ns to spare).
- SRAM pins: the kit's SRAM pins lie on a 5 nm grid about 0.51 um apart, so they cannot all stand on the 0.48 um Metal2 columns; every macro is placed with the pins' centre line on a 0.42 um horizontal track, and the router reaches them without a DRT-1010 message.

Not run:

- The kit's SRAM macros are black boxes to LVS (the kit ships their abstract and GDS, not a schematic to compare inside).
- Gate-level simulation with SDF back-annotation: the gate-level bench runs on the final netlist without delays (sign-off's gatesim check).
- The deck's density rules: neither sign-off's drc check nor the run with the kit's extra rules (``make drc-extra``, which passes on both GDS of run r18) checks them; the chip's fill and density check covers the block.

Figures of the release run
--------------------------

.. include:: handoff_tables.rst
