// Upset run: one next-pointer copy inverted, then the other, then both, at words that a list uses.

  // NEXT-POINTER WORD
  // Bits 10:0 of each copy hold {parity, tag, class} with even parity; bits 15:11 are spare.
  localparam int NP_BITS = 11;

  // DIE FILL
  // Two commands in flight with their completions held, two in the entries
  // and three in the list, whose head is then read with its successor used.
  localparam int ENTRIES = 2;
  localparam int LISTED = 3;
  localparam int FILL = INFLIGHT_MAX + ENTRIES + LISTED;
  localparam int HEAD = INFLIGHT_MAX + ENTRIES;

  // CASES
  // Die, bit inverted in copy 0 and in copy 1 (-1: none). The bits fall on
  // tag, class and parity; a tag bit makes the bad copy's successor another
  // command, which bank B's check would then also catch. The double upset
  // comes last, since its die stays stopped until the reset.
  localparam int CASES = 5;
  localparam int CASE_DIE [CASES] = '{5, 9, 2, 17, 13};
  localparam int CASE_BIT0 [CASES] = '{5, -1, 10, -1, 3};
  localparam int CASE_BIT1 [CASES] = '{-1, 7, -1, 0, 8};

  // REQUIREMENTS
  localparam string ONE_COPY = "specification, Per-die lists, Integrity: a read takes the copy whose parity holds and counts ERR_NP when one copy fails";
  localparam string BOTH_COPIES = "specification, Per-die lists, Integrity: both copies bad is fatal for the die, ERR_LINK counts and its FATAL bit is set";
  localparam string STOPPED = "specification, Priority: a die stopped on a fatal error has no eligible command";
  localparam string ONE_DIE = "specification, Errors: a fatal list error stops one die and no other";
  localparam string UNTIL_RESET = "specification, Per-die lists, Integrity, and interface, Registers: FATAL and the error counters hold until reset";

  // REGISTER READ
  // A readback that the run judges itself, so that each check names its requirement.
  task automatic read_register(logic [8:0] address, output logic [31:0] value);
    longint target;
    longint start;
    while (rb_done < rb_pushed || host_sent < host_pushed) begin
      @(core_tick);
    end
    config_read(address, READ_TAKEN, '0, '0);
    target = rb_pushed;
    start = cc;
    value = 'x;
    while (rb_done < target) begin
      @(core_tick);
      if (cc - start > 2000) begin
        fail($sformatf("readback of %03h never came", address));
        return;
      end
    end
    value = last_readback;
  endtask

  task automatic expect_register(logic [8:0] address, logic [31:0] expected, string name, string requirement);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", requirement, name, value, expected));
    end
  endtask

  task automatic expect_dispatch(int id, string requirement);
    longint start;
    start = cc;
    while (rec_dispatch[id] < 0) begin
      @(core_tick);
      if (cc - start > 4000) begin
        fail($sformatf("%s: tag %0d of die %0d never dispatched", requirement, rec_word[id][117:110],
                       rec_word[id][123:118]));
        return;
      end
    end
  endtask

  // LINK WORD
  // What NP[tag] holds once the command id has been appended behind tag.
  function automatic logic [15:0] link_word(int id);
    logic [NP_BITS-2:0] entry;
    entry = {rec_word[id][117:110], rec_word[id][125:124]};
    return 16'({^entry, entry});
  endfunction

  // UPSET PORTS
  // Exactly one port for each copy, or the run cannot judge anything.
  task automatic check_ports();
    if (port_seen[0] != 1 || port_seen[1] != 1 || port_seen[2] != 0) begin
      fail($sformatf("bench: upset ports for copy 0, copy 1 and neither: %0d, %0d, %0d (expected 1, 1, 0)",
                     port_seen[0], port_seen[1], port_seen[2]));
      $fatal(1, "no upset ports");
    end
  endtask

  // FILL ONE DIE
  task automatic fill_die(int die, output int ids [FILL]);
    int tag;
    chan_hold[die] = 1'b1;
    for (int index = 0; index < FILL; index++) begin
      send_generated_tag(index & 3, die, 1'b1, tag);
      ids[index] = tag_last_id[tag];
    end
    for (int index = 0; index < INFLIGHT_MAX; index++) begin
      wait_dispatched(ids[index]);
    end
    wait_cycles(100);
    for (int index = INFLIGHT_MAX; index < FILL; index++) begin
      if (rec_dispatch[ids[index]] >= 0) begin
        fail($sformatf("interface, Ordering rules: die %0d dispatched tag %0d with %0d commands in flight",
                       die, rec_word[ids[index]][117:110], INFLIGHT_MAX));
      end
    end
  endtask

  // INVERT
  // Between clock edges, so that no macro access meets the change. Both
  // copies must hold the link word of the list's second command first.
  task automatic invert(int address, int bit0, int bit1, logic [15:0] expected);
    int served [2];
    int bits [2];
    @(core_tick);
    #(core_period_ns / 4.0);
    bits[0] = bit0;
    bits[1] = bit1;
    served = upset_served;
    upset_address = address;
    upset_bit = bits;
    -> upset_now;
    #(0.1);
    for (int copy = 0; copy < 2; copy++) begin
      if (upset_served[copy] != served[copy] + 1) begin
        fail($sformatf("bench: copy %0d did not answer the upset request", copy));
      end else if (upset_before[copy] !== expected) begin
        fail($sformatf("bench: copy %0d holds %04h at NP[%0d], not the link word %04h", copy,
                       upset_before[copy], address, expected));
      end else if (bits[copy] >= 0 && upset_after[copy] !== (expected ^ (16'd1 << bits[copy]))) begin
        fail($sformatf("bench: copy %0d holds %04h at NP[%0d] after inverting bit %0d of %04h", copy,
                       upset_after[copy], address, bits[copy], expected));
      end
    end
  endtask

  // RELEASE
  // One completion lets the oldest entry go; the refill of the list head
  // then reads the inverted word and uses its successor.
  task automatic release_one(int die, int ids [FILL]);
    int cls;
    longint at_edge;
    cls = int'(rec_word[flight_id[die][flight_head[die]]][125:124]);
    manual_completion(die, cls, 5000, 1, at_edge);
    wait_dispatched(ids[INFLIGHT_MAX]);
    wait_cycles(40);
  endtask

  // STOPPED DIE
  // Its completions return and its next entry would be eligible, but the
  // die stays stopped while another die is served.
  task automatic check_stopped(int die, int ids [FILL], int other);
    int tag;
    int others [3];
    chan_hold[die] = 1'b0;
    while (flight_count[die] != 0) begin
      @(core_tick);
    end
    wait_cycles(200);
    if (rec_dispatch[ids[INFLIGHT_MAX + 1]] >= 0 || pend_count[die] != FILL - INFLIGHT_MAX - 1) begin
      fail($sformatf("%s: die %0d dispatched a command after its fatal list error", STOPPED, die));
    end
    for (int index = 0; index < 3; index++) begin
      send_generated_tag(index, other, 1'b1, tag);
      others[index] = tag_last_id[tag];
    end
    for (int index = 0; index < 3; index++) begin
      expect_dispatch(others[index], ONE_DIE);
    end
    while (flight_count[other] != 0) begin
      @(core_tick);
    end
  endtask

  // RUN
  task automatic run_upset();
    int ids [FILL];
    int die;
    int address;
    bit both;
    int err_np;
    int err_link;
    logic [31:0] fatal;
    int tag;
    int after_reset;
    watchdog_cycles = 40000;
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b1;
    chan_auto = 1'b1;
    chan_no_train_percent = 100;
    check_ports();
    err_np = 0;
    err_link = 0;
    fatal = '0;
    for (int number = 0; number < CASES; number++) begin
      die = CASE_DIE[number];
      both = CASE_BIT0[number] >= 0 && CASE_BIT1[number] >= 0;
      fill_die(die, ids);
      address = int'(rec_word[ids[HEAD]][117:110]);
      invert(address, CASE_BIT0[number], CASE_BIT1[number], link_word(ids[HEAD + 1]));
      release_one(die, ids);
      if (both) begin
        err_link++;
        fatal[die] = 1'b1;
      end else begin
        err_np++;
      end
      $display("BENCH upset %0d: die %0d, NP[%0d] bit %0d of copy 0, bit %0d of copy 1; expected ERR_NP %0d, ERR_LINK %0d, FATAL_LO %08h",
               number, die, address, CASE_BIT0[number], CASE_BIT1[number], err_np, err_link, fatal);
      expect_register(9'h00D, 32'(err_np), "ERR_NP", both ? BOTH_COPIES : ONE_COPY);
      expect_register(9'h00E, 32'(err_link), "ERR_LINK", both ? BOTH_COPIES : ONE_COPY);
      expect_register(9'h010, fatal, "FATAL_LO", both ? BOTH_COPIES : ONE_COPY);
      expect_register(9'h011, '0, "FATAL_HI", both ? BOTH_COPIES : ONE_COPY);
      if (both) begin
        check_stopped(die, ids, CASE_DIE[0]);
        expect_register(9'h010, fatal, "FATAL_LO", UNTIL_RESET);
      end else begin
        // The intact copy's successor: the rest of the list leaves in order.
        chan_hold[die] = 1'b0;
        for (int index = INFLIGHT_MAX + 1; index < FILL; index++) begin
          expect_dispatch(ids[index], ONE_COPY);
        end
        drain();
      end
    end

    // RESET
    // The stopped die's commands are forgotten, its FATAL bit and the
    // counters clear, and the die is served again.
    reset_block(40.0);
    expect_register(9'h00D, '0, "ERR_NP", UNTIL_RESET);
    expect_register(9'h00E, '0, "ERR_LINK", UNTIL_RESET);
    expect_register(9'h010, '0, "FATAL_LO", UNTIL_RESET);
    for (int number = 0; number < CASES; number++) begin
      if (CASE_BIT0[number] >= 0 && CASE_BIT1[number] >= 0) begin
        send_generated_tag(0, CASE_DIE[number], 1'b1, tag);
        after_reset = tag_last_id[tag];
        expect_dispatch(after_reset, UNTIL_RESET);
      end
    end
  endtask
