// Run refill: a late command queued behind its die's admitted command reaches the selection ahead of
// commands accepted after it, however many other dies those commands go to.

  // Push a configuration read without waiting for the port: the run queues words behind it.
  task automatic queue_config_read(logic [8:0] address, logic [31:0] data);
    logic [127:0] word;
    longint number;
    word = junk_bits();
    word[127:126] = 2'b10;
    word[120:112] = address;
    push_word(word, 0, READ_EXACT, data, '0, number);
  endtask

  // ONE CASE
  // Requirements, Function: "any command already past its target goes ahead of all others". With
  // TARGET0 = 0 every class 0 command is late from the cycle after its acceptance and every class 1
  // command meets its target. Three class 0 commands fill the closed dispatch queue, four more wait
  // on dies 1 to 4, and a configuration read without a readback credit holds the ingress while H1
  // and H2 (class 0, die 0) and a stream of class 1 commands on rising dies queue behind it. When
  // the port opens, H1 follows dies 1 to 4, and H2 follows H1 within the single-die interval of
  // 6 cycles (specification, Busy-until update; design review DR-6), ahead of every class 1 command.
  // With shift h every die number of the case is moved up by h (modulo N_DIES), so that each die
  // plays H's part and each other die a part of the stream.
  task automatic late_refill_case(int repetition, int stream, int h = 0);
    int tag;
    int late_ids [4];
    int h_tags [2];
    int c_tags [256];
    int h_ids [2];
    int first_class1;
    longint gap;
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b0;
    wait_cycles(2 + repetition);
    send_generated(0, (h + n_dies - 1) % n_dies, 1'b1);
    send_generated(0, (h + n_dies - 1) % n_dies, 1'b1);
    send_generated(0, (h + n_dies - 2) % n_dies, 1'b1);
    for (int index = 0; index < 4; index++) begin
      send_generated_tag(0, (h + index + 1) % n_dies, 1'b1, tag);
      late_ids[index] = tag_last_id[tag];
    end
    wait_cycles(60);
    queue_config_read(9'h000, 32'd0);
    queue_config_read(9'h001, 32'(TARGET_MAX));
    for (int index = 0; index < 2; index++) begin
      send_generated_tag(0, h, 1'b0, h_tags[index]);
    end
    for (int index = 0; index < stream; index++) begin
      send_generated_tag(1, (h + 5 + index % (n_dies - 7)) % n_dies, 1'b0, c_tags[index]);
    end
    wait_cycles(100);
    dsp_level = 1'b1;
    while (host_sent < host_pushed) begin
      @(core_tick);
    end
    for (int index = 0; index < 2; index++) begin
      h_ids[index] = tag_last_id[h_tags[index]];
      wait_dispatched(h_ids[index]);
    end
    for (int index = 0; index < 4; index++) begin
      wait_dispatched(late_ids[index]);
      if (rec_admit[late_ids[index]] >= rec_admit[h_ids[0]]) begin
        fail($sformatf("late refill %0d: die %0d's late command admitted at edge %0d, after H1 at %0d, which was accepted later",
                       repetition, (h + index + 1) % n_dies, rec_admit[late_ids[index]], rec_admit[h_ids[0]]));
      end
    end
    first_class1 = 0;
    for (int index = 0; index < stream; index++) begin
      int id;
      id = tag_last_id[c_tags[index]];
      wait_dispatched(id);
      if (rec_admit[id] < rec_admit[h_ids[1]]) begin
        first_class1++;
      end
    end
    gap = rec_admit[h_ids[1]] - rec_admit[h_ids[0]];
    $display("BENCH late refill %0d (H on die %0d): H2 admitted %0d cycles after H1, %0d class 1 commands between",
             repetition, h, gap, first_class1);
    if (gap > 6) begin
      fail($sformatf("late refill %0d: H2 admitted %0d cycles after H1; a late command of a die takes its next slot within 6 cycles (DR-6)",
                     repetition, gap));
    end
    if (first_class1 != 0) begin
      fail($sformatf("late refill %0d: %0d class 1 commands that meet their target admitted before the late H2, which was accepted before them",
                     repetition, first_class1));
    end
    drain();
  endtask

  // BURST BEHIND A HELD DIE
  // Requirements, Function: one admission every 2 cycles, sustained. Die `held` is held at its
  // in-flight limit with three erases queued, so its refills of the second entry and of its list run
  // while eight commands for the next eight dies, idle, arrive one per slot. A die whose refill is in
  // flight holds its place in the refill order only when it will want again after the load; the
  // eight commands must still be admitted one every 2 cycles. The run takes every die in turn as
  // the held one, so each die's predictor and refill logic is exercised in both parts.
  task automatic burst_behind_held_die(int held);
    int tag;
    int ids [8];
    int x_tags [3];
    int f_tags [8];
    longint edges [8];
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b1;
    chan_hold[held] = 1'b1;
    for (int index = 0; index < 2; index++) begin
      send_generated_tag(1, held, 1'b1, tag);
      wait_dispatched(tag_last_id[tag]);
    end
    wait_cycles(20);
    for (int index = 0; index < 3; index++) begin
      send_generated_tag(3, held, 1'b0, x_tags[index]);
    end
    for (int index = 0; index < 8; index++) begin
      send_generated_tag(1, (held + index + 1) % n_dies, 1'b0, f_tags[index]);
    end
    while (host_sent < host_pushed) begin
      @(core_tick);
    end
    for (int index = 0; index < 8; index++) begin
      ids[index] = tag_last_id[f_tags[index]];
      wait_dispatched(ids[index]);
      edges[index] = rec_admit[ids[index]];
    end
    edges.sort();
    for (int index = 0; index + 1 < 8; index++) begin
      if (edges[index + 1] - edges[index] != 2) begin
        fail($sformatf("burst behind die %0d: admissions at edges %0d and %0d, %0d cycles apart; commands for idle dies arriving one per slot are admitted one every 2 cycles",
                       held, edges[index], edges[index + 1], edges[index + 1] - edges[index]));
      end
    end
    chan_hold[held] = 1'b0;
    drain();
  endtask

  // LATE COMMANDS BEHIND A BACKLOG
  // Requirements, Function: "any command already past its target goes ahead of all others", most
  // late first (interface, Ordering rules). Six dies each hold two class 1 commands in their entries
  // and three in their list while the dispatch port is closed; then the port opens and sixteen class 0
  // commands, late from acceptance, arrive about 4 cycles apart for the next sixteen dies, idle. The
  // admissions free the six dies' entries while the late commands arrive, so refills queue in
  // several batches at once (specification, Per-die lists). Each late command reaches the selection
  // in the order of its arrival, so the late commands are admitted in acceptance order: a command
  // accepted more than 3 cycles before another is more late, and goes first. The run moves the case
  // round all dies, so that every die is met at every place in the queue.
  task automatic late_behind_backlog(int shift);
    int tag;
    int late_tags [16];
    int late_ids [16];
    stall_on_readbacks();
    chan_auto = 1'b1;
    chan_service_min = 1;
    chan_service_max = 1;
    for (int die = 0; die < 6; die++) begin
      for (int index = 0; index < 5; index++) begin
        send_generated_tag(1, (shift + die) % n_dies, 1'b1, tag);
      end
    end
    wait_cycles(60);
    dsp_level = 1'b1;
    for (int index = 0; index < 16; index++) begin
      send_generated_tag(0, (shift + 6 + index) % n_dies, 1'b1, late_tags[index]);
      wait_cycles(3);
    end
    for (int index = 0; index < 16; index++) begin
      late_ids[index] = tag_last_id[late_tags[index]];
      wait_dispatched(late_ids[index]);
    end
    for (int first = 0; first < 16; first++) begin
      for (int second = first + 1; second < 16; second++) begin
        int apart;
        apart = int'(24'(rec_stamp[late_ids[second]] - rec_stamp[late_ids[first]]));
        if (apart > 3 && rec_admit[late_ids[second]] < rec_admit[late_ids[first]]) begin
          fail($sformatf("late behind backlog: die %0d's late command (stamp %06h) admitted at edge %0d, ahead of die %0d's (stamp %06h) at edge %0d, more late by %0d cycles",
                         rec_word[late_ids[second]][123:118], rec_stamp[late_ids[second]], rec_admit[late_ids[second]],
                         rec_word[late_ids[first]][123:118], rec_stamp[late_ids[first]], rec_admit[late_ids[first]], apart));
        end
      end
    end
    drain();
  endtask

  // RANDOM TRAFFIC WITH LATE COMMANDS
  // The held-command check (dau_tb_held.svh) under the generator's mixed traffic: class 0 commands
  // late from acceptance, class 1 commands that meet their target, dispatch open, short service.
  task automatic random_late_traffic(int cycles);
    longint pairs_before;
    pairs_before = held_pairs;
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b1;
    chan_service_min = 4;
    chan_service_max = 20;
    start_generator(-1);
    wait_cycles(cycles);
    stop_generator();
    drain();
    $display("BENCH random late traffic: %0d pairs of a late command and a later one that meets its target judged",
             held_pairs - pairs_before);
  endtask

  task automatic run_late_refill();
    watchdog_cycles = 400000;
    chan_auto = 1'b1;
    chan_service_min = 1;
    chan_service_max = 1;
    chan_no_train_percent = 100;
    config_write(9'h000, 32'd0);
    config_write(9'h001, 32'(TARGET_MAX));
    for (int repetition = 0; repetition < 6; repetition++) begin
      late_refill_case(repetition, 40);
    end
    late_refill_case(6, 236);
    for (int h = 1; h < n_dies; h++) begin
      late_refill_case(6 + h, n_dies - 7, h);
    end
    for (int held = 0; held < n_dies; held++) begin
      wait_cycles(1 + held % 4);
      burst_behind_held_die(held);
    end
    for (int shift = 0; shift < n_dies; shift++) begin
      late_behind_backlog(shift);
    end
    random_late_traffic(6000);
    held_report();
    // The load order of list heads renewed in successive batches (tb/dau_tb_order_refill.svh). It
    // runs after the figures above, which the sign-off record holds, and under the same checks.
    refill_order_cases();
  endtask
