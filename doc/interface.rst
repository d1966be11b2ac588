BATROUN-DAU interface
=====================

BATROUN-DAU takes NAND commands from the host on a 128-bit valid/ready port, holds them per die, and dispatches the one whose predicted completion leaves the least slack against its class latency target. Completions from the four channels return on a 40-bit port. This note gives what is seen at the ports and registers, fully enough to verify the block from them. The behaviour behind it is in the specification.

Ports
-----

Every port is registered next to its pin, with no logic between the pin and the flop, except ``dsp_ready``, which drives the enable of the dispatch output register directly (see "Dispatch port").

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 128
     - clk_host
     - west
     - input 3.2 ns
   * - ``cmd_ready``
     - out
     - 1
     - clk_host
     - west
     - output 3.8 ns
   * - ``dsp_valid``, ``dsp_data``
     - out
     - 1, 128
     - clk_core
     - east
     - output 3.8 ns
   * - ``dsp_ready``
     - in
     - 1
     - clk_core
     - east
     - input 3.4 ns
   * - ``cpl_valid``, ``cpl_data``
     - in
     - 1, 40
     - clk_core
     - east
     - input 3.4 ns
   * - ``cpl_ready``
     - out
     - 1
     - clk_core
     - east
     - output 3.8 ns
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - 133.3 MHz (7.5 ns)
   * - ``clk_host``
     - in
     - 1
     - 
     - south
     - 125 MHz (8.0 ns), asynchronous to clk_core
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - south
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan
     - south
     - 8 ns of the 40 ns shift period

All three data ports use the usual valid/ready rule: a word moves at a rising edge of its clock at which both valid and ready are high. A sender must hold valid and data until the word moves. The block never withdraws ``dsp_valid`` or changes ``dsp_data`` before the word has moved.

Command and configuration word
------------------------------

``cmd_data`` carries one of three kinds of word, selected by bits 127:126.

.. list-table:: Command word (kind 00)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 00 command
   * - 125:124
     - class
     - 0 read, 1 multi-plane read, 2 program, 3 erase
   * - 123:118
     - die
     - 0 to N_DIES - 1
   * - 117:110
     - tag
     - host tag, 0 to 255
   * - 109:24
     - payload
     - opaque, dispatched unchanged
   * - 23:0
     - stamp
     - ignored on input; the block writes the arrival time here

.. list-table:: Configuration write (kind 01) and read (kind 10)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 01 write, 10 read
   * - 120:112
     - address
     - register address (see "Registers")
   * - 31:0
     - data
     - write data; ignored by a read

Other bits of configuration words are ignored. Kind 11 is not defined: the word is dropped and counted in ``ERR_KIND``.

A command is rejected (dropped, never dispatched, and counted) when its die is N_DIES or above (``ERR_DIE``), or when its tag is still held (``ERR_TAG``). A tag is held from the acceptance of its command until the command is admitted for dispatch. If both apply, only ``ERR_DIE`` counts.

Words are taken from ``cmd_data`` in order. A configuration read returns its readback word on the dispatch port after every word that came before it has taken effect (writes applied, rejected words counted), so a read after a write sees the written value.

Dispatch word
-------------

The dispatch port carries admitted command descriptors and readback words, in the order in which they were issued to the dispatch queue.

A descriptor is the command word as it arrived, with bits 23:0 replaced by the arrival stamp: the value of the block's timestamp ``NOW`` in the clk_core cycle in which the block accepted the command from its input FIFO.

.. list-table:: Readback word (kind 11)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 11 readback
   * - 125
     - unmapped
     - 1 when the address is not mapped; data is then 0
   * - 120:112
     - address
     - the address that was read
   * - 31:0
     - data
     - register value, unused bits 0

All other bits of a readback word are 0.

Completion word
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:34
     - die
     - die that finished
   * - 33:32
     - class
     - class of the operation that finished
   * - 31:8
     - time
     - measured service time in clk_core cycles
   * - 7:0
     - flags
     - bit 0: do not train; bits 7:1 reserved, ignored

Completions of one die arrive in the order in which that die's commands were dispatched. The block takes at most one completion every two clk_core cycles: ``cpl_ready`` is high in alternate clk_core cycles only, so a completion may wait one cycle. A completion for a die at or above N_DIES, or for a die with no command in flight (admitted and not completed), is dropped and counted in ``ERR_CPL``.

Registers
---------

Addresses are 9 bits. Registers 0x000 to 0x0FF are the control and status registers below; 0x100 to 0x1FF map the latency table, entry ``{die, class}`` at ``0x100 + 4 * die + class``, read only. A write to a read-only or unmapped address, or with data out of a register's range, changes nothing and counts in ``ERR_CFG``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000 to 0x003
     - ``TARGET0`` to ``TARGET3``
     - RW
     - 20000, 26667, 200000, 1333333
     - latency target of class 0 to 3 in clk_core cycles, 0 to 2^22 - 1; a larger value is rejected
   * - 0x004
     - ``WEIGHT``
     - RW
     - 3
     - learning weight w, 0 to 7; a larger value is rejected
   * - 0x005
     - ``NOW``
     - RW
     - 0
     - the 24-bit timestamp in clk_core cycles, 0 to 2^24 - 1; a larger value is rejected; a write loads it (intended for test, with no command held)
   * - 0x008
     - ``ERR_DIE``
     - RO
     - 0
     - commands rejected for their die
   * - 0x009
     - ``ERR_TAG``
     - RO
     - 0
     - commands rejected for a held tag
   * - 0x00A
     - ``ERR_KIND``
     - RO
     - 0
     - words of kind 11
   * - 0x00B
     - ``ERR_CFG``
     - RO
     - 0
     - rejected configuration writes
   * - 0x00C
     - ``ERR_CPL``
     - RO
     - 0
     - dropped completions
   * - 0x00D
     - ``ERR_NP``
     - RO
     - 0
     - next-pointer reads in which one copy failed its parity
   * - 0x00E
     - ``ERR_LINK``
     - RO
     - 0
     - fatal list errors: both next-pointer copies bad, or a host-tag word that does not match its list
   * - 0x010
     - ``FATAL_LO``
     - RO
     - 0
     - bit d set when die d (0 to 31) has stopped on a fatal list error
   * - 0x011
     - ``FATAL_HI``
     - RO
     - 0
     - the same for dies 32 to 63
   * - 0x012
     - ``ADMITTED``
     - RO
     - 0
     - admitted commands, modulo 2^32
   * - 0x013
     - ``COMPLETED``
     - RO
     - 0
     - completions applied (not dropped), modulo 2^32
   * - 0x014
     - ``PARAMS``
     - RO
     - 
     - bits 5:0 N_DIES, bits 11:8 in-flight limit per die (2), bits 19:16 dispatch queue depth (4)
   * - 0x100 to 0x1FF
     - latency table
     - RO
     - see specification
     - bits 31:16 mean, bits 15:0 deviation, in the class's unit

Error counters are 16 bits wide and stop at 65535. Only a reset clears them.

Reset
-----

``rst_n`` is the only reset. Its assertion clears both clock domains at once, without a clock. It must stay low for at least 16 ns, and both clocks may run or stop meanwhile. After ``rst_n`` rises, each domain leaves reset two of its own clock edges later. The block then writes the latency table with its defaults (the table sweep): ``cpl_ready`` first rises at the 260th clk_core rising edge after ``rst_n`` rises in functional mode, and ``cmd_ready`` after the end of the sweep has crossed into clk_host. ``dsp_valid`` is low from the assertion of reset until the first admission or readback.

Registers return to the reset values above; the timestamp restarts at 0; every held command and every command in flight is forgotten.

Ordering rules
--------------

These are the outcomes where requests meet on one resource.

- Two commands for one die are never reordered by the block relative to each other: a die's commands are dispatched in arrival order.
- Commands for different dies are dispatched by priority: first every command already past its target (now > stamp + target), most late first, every command held 2^23 cycles or more, and every command held 2^22 cycles or more whose hold spans two multiples of 2^22 of NOW, counting as most late, and equal among themselves; then the least slack among commands that will meet their target; then the least slack of the rest. Equal priority goes to the lower die number. The priority is computed on predictions (see the specification), from the state 3 clk_core cycles before the admission edge, so a test of order must separate the commands' priorities by more than 3 cycles: commands whose slack or lateness lie within 3 cycles of each other, or that change category within those 3 cycles, may be admitted in either order.
- The priority ranks the commands that the block has loaded for the selection, at most two per die. A command behind them is loaded by its die's refill (see the specification, Per-die lists), in the order in which commands reached the heads of their dies' queues, the lower die first among heads that share a place in that order. Heads share a place when they reached the heads at one edge; when heads of eight or more edges wait, the later ones may; and when every head of the earliest place waits, for a free entry or behind its die's refill in flight, those heads may share a place with the heads of the next place. A waiting head so keeps its place ahead of the heads of later places. A command is ready from the latest of its acceptance by the block (the cycle of its stamp), the admission of the command ahead of it on its die, and, when its die is at the in-flight limit, 6 cycles after the completion that brings it below; within 18 × N_DIES clk_core cycles of being ready (432 cycles at N_DIES = 24) it takes part in the selection. A late command can wait that long behind commands that meet their target; once it takes part, it goes ahead of them.
- A configuration write to a target applies to commands accepted after it; a command's deadline is fixed at its acceptance.
- A completion's correction reaches the selection within 6 cycles: a command that the correction makes eligible is admitted at most 6 cycles after the completion's handshake edge, and its descriptor appears on ``dsp_data`` 4 cycles after admission when the dispatch queue is empty.
- The in-flight limit is 2 per die: a die with 2 commands admitted and not completed is not admitted until a completion arrives.
