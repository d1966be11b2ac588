// Refill order cases (part of run late_refill): list heads are loaded for the selection in the order of their renewal, batch by
// batch, so no command whose head came later is admitted ahead of a late command whose head came
// earlier.

  // Requirements, Function: "any command already past its target goes ahead of all others".
  // Specification, Per-die lists: a head renewed at a later edge falls in a later batch while fewer
  // than eight batches are held, and the oldest batch in which a die takes part goes first. A late
  // command whose head came earlier is therefore loaded first, takes part first, and outranks every
  // command loaded after it whose priority lies more than 3 cycles below its own (interface,
  // Ordering rules).
  localparam int ORDER_BACKLOG = 16;            // dies whose refills keep the refill engine busy
  localparam int ORDER_HEADS = 6;               // list heads of the case, in renewal order
  localparam int ORDER_LATE = ORDER_HEADS - 1;  // the first five are late from acceptance
  localparam int ORDER_SPACERS = 2;             // ingress slots between the late heads and the last
  localparam int ORDER_TARGET1 = 100000;        // class 1: met within the case

  // Die of the case's head `index` with shift h: the late heads on dies 19 to 23, then the head that
  // meets its target on die 18, so that the late heads renewed just before it lie above it and are
  // one and two batches older than it. When the batch ahead of them empties, die 18's head is three
  // batches newer than it: a rank compare that takes die 18's rank 3 for rank 1 serves it early.
  function automatic int order_head_die(int index, int h);
    return (h + ((index < ORDER_LATE) ? 19 + index : 18)) % n_dies;
  endfunction

  // Push a configuration write without waiting for the port: it takes one ingress slot.
  task automatic queue_config_write(logic [8:0] address, logic [31:0] data);
    logic [127:0] word;
    longint number;
    word = junk_bits();
    word[127:126] = 2'b01;
    word[120:112] = address;
    word[31:0] = data;
    push_word(word, 0, READ_EXACT, '0, '0, number);
  endtask

  // STAGE 1: THE BACKLOG
  // The dispatch port is closed on readback words, and each backlog die takes a class 1 command in
  // E0, a class 2 command in E1 and a class 2 command in its list. No die takes part in the refill
  // order while the entries stay full, so the backlog heads end in one batch, the oldest.
  task automatic order_backlog(int h);
    stall_on_readbacks();
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < ORDER_BACKLOG; index++) begin
        send_generated((round == 0) ? 1 : 2, (h + index) % n_dies, 1'b0);
      end
    end
    while (host_sent < host_pushed) begin
      @(core_tick);
    end
    wait_cycles(80);
  endtask

  // STAGE 2: THE HEADS
  // The port opens. The class 1 commands of the backlog have the least slack and are admitted one
  // per slot, each on another die, which then wants the refill of its last list command from the
  // oldest batch; the pop empties that list, so no head is renewed by these refills. Meanwhile the
  // case's commands arrive on idle dies, each renewing a head at its own edge in a later batch: five
  // class 0 commands, late from acceptance (TARGET0 = 0), one per slot, then, two spacer slots on,
  // a class 1 command that meets its target and has less slack than every class 2 command. The
  // spacers renew no head and put the class 1 command's stamp 6 cycles after the last late one.
  // When the backlog ends, the refills take the case's heads in renewal order.
  task automatic order_heads(int h, output int ids [ORDER_HEADS]);
    int tags [ORDER_HEADS];
    for (int index = 0; index < ORDER_HEADS; index++) begin
      int die;
      die = order_head_die(index, h);
      if (pend_count[die] != 0 || flight_count[die] != 0) begin
        bench_error($sformatf("refill order: die %0d of the case is not idle", die));
      end
    end
    dsp_level = 1'b1;
    for (int index = 0; index < ORDER_HEADS; index++) begin
      if (index == ORDER_LATE) begin
        for (int spacer = 0; spacer < ORDER_SPACERS; spacer++) begin
          queue_config_write(9'h002, 32'(TARGET_MAX));
        end
      end
      send_generated_tag((index < ORDER_LATE) ? 0 : 1, order_head_die(index, h), 1'b0, tags[index]);
    end
    while (host_sent < host_pushed) begin
      @(core_tick);
    end
    for (int index = 0; index < ORDER_HEADS; index++) begin
      ids[index] = tag_last_id[tags[index]];
      wait_dispatched(ids[index]);
    end
  endtask

  // STAGE 3: THE ORDER CHECK
  // For each pair of the case's commands, L with the earlier head and M with the later one, M
  // admitted before L fails when L was late by more than 3 cycles at M's admission and M's priority
  // lay more than 3 cycles below L's: M meets its target with more than 3 cycles to spare, or M's
  // deadline is more than 3 cycles after L's. Time bounds: the block's NOW at M's admission edge is
  // past M's stamp, and lies within the bench's offset range of the edge count; M was accepted
  // after its host handshake.
  function automatic void order_check(int h, int ids [ORDER_HEADS], inout int pairs);
    for (int first = 0; first < ORDER_HEADS; first++) begin
      for (int second = first + 1; second < ORDER_HEADS; second++) begin
        int l_id;
        int m_id;
        longint admission;
        longint stamp_gap;
        longint l_late;
        longint m_held;
        longint deadline_gap;
        l_id = ids[first];
        m_id = ids[second];
        admission = rec_admit[m_id];
        stamp_gap = longint'($signed(24'(rec_stamp[m_id] - rec_stamp[l_id])));
        // Lateness of L at M's admission edge, at least.
        l_late = admission - stamp_cycle(l_id, 1'b1);
        if (stamp_gap + 1 > l_late) begin
          l_late = stamp_gap + 1;
        end
        l_late = l_late - longint'(rec_target[l_id]);
        if (l_late <= 3) begin
          continue;
        end
        pairs++;
        if (admission >= rec_admit[l_id]) begin
          continue;
        end
        // Cycles M had been held at its admission edge, at most.
        m_held = admission - stamp_cycle(m_id, 1'b0);
        if (admission - rec_host_cc[m_id] - 1 < m_held) begin
          m_held = admission - rec_host_cc[m_id] - 1;
        end
        deadline_gap = stamp_gap + longint'(rec_target[m_id]) - longint'(rec_target[l_id]);
        if (m_held + 3 < longint'(rec_target[m_id]) || deadline_gap > 3) begin
          fail($sformatf("refill order (shift %0d): die %0d class %0d tag %0d, whose head came later, admitted at edge %0d ahead of die %0d's command (class %0d tag %0d), late by at least %0d cycles and admitted at edge %0d; a head renewed earlier is loaded first, and any command already past its target goes ahead of all others (Requirements, Function; specification, Per-die lists)",
                         h, rec_word[m_id][123:118], rec_word[m_id][125:124], rec_word[m_id][117:110],
                         admission, rec_word[l_id][123:118], rec_word[l_id][125:124],
                         rec_word[l_id][117:110], l_late, rec_admit[l_id]));
        end
      end
    end
  endfunction

  task automatic refill_order_case(int h, inout int pairs);
    int ids [ORDER_HEADS];
    string order;
    order_backlog(h);
    order_heads(h, ids);
    order_check(h, ids, pairs);
    order = "";
    for (int index = 0; index < ORDER_HEADS; index++) begin
      order = {order, $sformatf(" die %0d at %0d", rec_word[ids[index]][123:118], rec_admit[ids[index]])};
    end
    $display("BENCH refill order (shift %0d): heads in renewal order admitted:%s", h, order);
    drain();
  endtask

  // The case runs once with each shift of every die number, so that every die plays each part. It is
  // part of the late_refill run, which the bench's run limit of sign-off allows.
  task automatic refill_order_cases();
    int pairs;
    watchdog_cycles = cc + 200000;
    chan_auto = 1'b1;
    chan_service_min = 1;
    chan_service_max = 1;
    chan_no_train_percent = 100;
    config_write(9'h000, 32'd0);
    config_write(9'h001, 32'(ORDER_TARGET1));
    config_write(9'h002, 32'(TARGET_MAX));
    pairs = 0;
    for (int h = 0; h < n_dies; h++) begin
      refill_order_case(h, pairs);
    end
    $display("BENCH refill order: %0d pairs of a late command and one whose head came later judged", pairs);
  endtask
