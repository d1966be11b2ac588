// Steps common to the runs: reset, start, drain, stall, order checks and the end of a run.

  task automatic wait_cycles(longint cycles);
    longint end_cycle;
    end_cycle = cc + cycles;
    while (cc < end_cycle) begin
      @(core_tick);
    end
  endtask

  // SCOREBOARD AT RESET
  // Everything held or in flight is forgotten; the channel still owes the
  // completions of the commands in flight, which are now for idle dies.
  function automatic void forget_all();
    for (int die = 0; die < MAX_DIES; die++) begin
      while (pend_count[die] > 0) begin
        rec_forgotten[pend_id[die][pend_head[die]]] = 1'b1;
        pend_head[die] = (pend_head[die] + 1) % PEND_DEPTH;
        pend_count[die]--;
      end
      while (flight_count[die] > 0) begin
        int id;
        id = flight_id[die][flight_head[die]];
        if ((stale_tail + 1) % 1024 != stale_head) begin
          stale_die[stale_tail] = die;
          stale_class[stale_tail] = int'(rec_word[id][125:124]);
          stale_tail = (stale_tail + 1) % 1024;
          stale_count++;
        end
        flight_head[die] = (flight_head[die] + 1) % FLIGHT_DEPTH;
        flight_count[die]--;
      end
      for (int slot = 0; slot < 4; slot++) begin
        cpl_edge[die][slot] = -100;
      end
    end
    outstanding = 0;
    in_flight = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_held[tag]) begin
        tag_alloc[tag] = 1'b0;
      end
      tag_held[tag] = 1'b0;
    end
    rb_done = rb_pushed;
    reset_mirrors();
    cpl_expect_low = 1'b0;
    if (manual_request && cpl_manual_now) begin
      // A manual completion on the port stays there; it is now for an idle die.
    end
  endfunction

  // RESET
  // rst_n falls at the current time, not on a clock edge.
  task automatic assert_reset(real low_ns);
    rst_n = 1'b0;
    in_reset = 1'b1;
    forget_all();
    #(1.0);
    if (dsp_valid !== 1'b0 || cmd_ready !== 1'b0 || cpl_ready !== 1'b0) begin
      fail($sformatf("outputs not cleared 1 ns after rst_n fell: dsp_valid %b cmd_ready %b cpl_ready %b",
                     dsp_valid, cmd_ready, cpl_ready));
    end
    checking = 1'b1;
    #(low_ns - 1.0);
    rst_n = 1'b1;
    reset_rise_cc = cc;
    new_generation(cc - 4, cc + 330);
  endtask

  // The table sweep takes 260 cycles after the core leaves reset; neither
  // ready may rise before it ends (DR-8), both must rise soon after.
  task automatic wait_ready_after_reset();
    longint start;
    bit core_seen;
    bit host_seen;
    start = cc;
    core_seen = 1'b0;
    host_seen = 1'b0;
    while (!(core_seen && host_seen)) begin
      @(core_tick);
      if (!rst_n) begin
        return;
      end
      if (cpl_ready === 1'b1 && !core_seen) begin
        core_seen = 1'b1;
        ready_rise_cc = cc;
        if (cc - reset_rise_cc < SWEEP_CYCLES) begin
          fail($sformatf("cpl_ready rose %0d cycles after rst_n, before the %0d-cycle table sweep",
                         cc - reset_rise_cc, SWEEP_CYCLES));
        end
      end
      if (cmd_ready === 1'b1 && !host_seen) begin
        host_seen = 1'b1;
        if (cc - reset_rise_cc < SWEEP_CYCLES) begin
          fail($sformatf("cmd_ready rose %0d cycles after rst_n, before the table sweep ended",
                         cc - reset_rise_cc));
        end
      end
      if (cc - start > SWEEP_CYCLES + 200) begin
        fail($sformatf("cmd_ready %b / cpl_ready %b still low %0d cycles after reset",
                       cmd_ready, cpl_ready, cc - start));
        return;
      end
    end
    in_reset = 1'b0;
  endtask

  task automatic reset_block(real low_ns);
    assert_reset(low_ns);
    wait_ready_after_reset();
  endtask

  // START OF A RUN
  // Reset, then N_DIES from PARAMS (the bench serves 24 to 48 dies).
  task automatic start_run();
    foreach (test_name[index]) begin
      run_id = (run_id * 31 + int'(test_name[index])) & 255;
    end
    random_state = random_state ^ longint'(run_id * 1000003);
    wait_cycles(3);
    #(2.3);
    reset_block(40.0);
    n_dies = 0;
    config_read(9'h014, READ_PARAMS, '0, '0);
    while (n_dies == 0) begin
      @(core_tick);
      if (cc > 5000) begin
        fail("no readback of PARAMS");
        $fatal(1, "no PARAMS");
      end
    end
    $display("BENCH N_DIES %0d read from PARAMS", n_dies);
  endtask

  // DRAIN
  // Complete everything without training and wait until the block is idle.
  task automatic drain(longint limit = 300000);
    bit saved_auto;
    bit saved_hold_all;
    int saved_policy;
    bit saved_level;
    int saved_min;
    int saved_max;
    longint start;
    saved_auto = chan_auto;
    saved_hold_all = chan_hold_all;
    saved_policy = dsp_policy;
    saved_level = dsp_level;
    saved_min = chan_service_min;
    saved_max = chan_service_max;
    chan_auto = 1'b1;
    chan_hold_all = 1'b0;
    for (int die = 0; die < MAX_DIES; die++) begin
      chan_hold[die] = 1'b0;
    end
    chan_force_no_train = 1'b1;
    chan_service_min = 8;
    chan_service_max = 24;
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b1;
    start = cc;
    while (host_sent < host_pushed || outstanding != 0 || in_flight != 0 || rb_done < rb_pushed
           || cpl_presenting || stale_head != stale_tail) begin
      @(core_tick);
      if (cc - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d words unsent, %0d commands not dispatched, %0d in flight, %0d readbacks missing",
                       limit, host_pushed - host_sent, outstanding, in_flight, rb_pushed - rb_done));
        for (int die = 0; die < n_dies; die++) begin
          if (pend_count[die] != 0) begin
            $display("BENCH   die %0d: %0d outstanding, oldest %032h, %0d in flight", die,
                     pend_count[die], rec_word[pend_id[die][pend_head[die]]], flight_count[die]);
          end
        end
        break;
      end
    end
    wait_cycles(16);
    chan_force_no_train = 1'b0;
    chan_auto = saved_auto;
    chan_hold_all = saved_hold_all;
    dsp_policy = saved_policy;
    dsp_level = saved_level;
    chan_service_min = saved_min;
    chan_service_max = saved_max;
  endtask

  // Wait for the dispatch of record id; returns its handshake edge.
  task automatic wait_dispatched(int id, longint limit = 200000);
    longint start;
    start = cc;
    while (rec_dispatch[id] < 0) begin
      @(core_tick);
      if (cc - start > limit) begin
        fail($sformatf("command %032h not dispatched within %0d cycles", rec_word[id], limit));
        return;
      end
    end
  endtask

  // STALL
  // Close the dispatch port and fill its queue with three erases of the
  // lowest priority on three dies (each below the in-flight limit), so
  // commands sent next are held together.
  task automatic stall_dispatch(int die);
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b0;
    wait_cycles(2);
    for (int index = 0; index < 3; index++) begin
      send_generated(3, (die + index) % n_dies, 1'b1);
    end
  endtask

  // STALL ON READBACK WORDS
  // Close the dispatch port and queue DSP_DEPTH - 1 readback words: the
  // admission credit (words queued and in flight plus one reserved below
  // DSP_DEPTH) is then used up with no die occupied. Call with the queue
  // empty, or the reads wait for a readback credit and hold ingress.
  task automatic stall_on_readbacks();
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b0;
    wait_cycles(2);
    for (int index = 0; index < DSP_DEPTH - 1; index++) begin
      check_register(9'h004);
    end
    wait_cycles(20);
  endtask

  // EPOCHS
  // Load NOW lead cycles before a multiple of 2^22, so that now[21:0]
  // returns to zero lead cycles after the write takes effect (within 100
  // cycles of its handshake while ingress runs).
  task automatic load_before_epoch(int lead);
    config_write(9'h005, 32'((1 << 22) - lead));
    epoch_earliest = cc + longint'(lead);
    epoch_due = cc + longint'(lead) + 300;
  endtask

  // Commands sent since the load must all be accepted before the epoch.
  task automatic check_before_epoch();
    while (host_sent < host_pushed) begin
      @(core_tick);
    end
    if (cc + 40 > epoch_earliest) begin
      bench_error($sformatf("commands still arriving %0d cycles before the epoch", epoch_earliest - cc));
    end
  endtask

  task automatic pass_epoch();
    while (cc < epoch_due) begin
      @(core_tick);
    end
    epoch_count++;
  endtask

  // ORDER CHECK
  // Groups leave in order; inside a group any order.
  task automatic check_order(longint limit = 200000);
    longint start;
    int worst_group;
    start = cc;
    for (int index = 0; index < ordered_count; index++) begin
      wait_dispatched(ordered_id[index], limit);
    end
    for (int index = 0; index < ordered_count; index++) begin
      for (int other = 0; other < ordered_count; other++) begin
        int first;
        int second;
        first = ordered_id[index];
        second = ordered_id[other];
        if (rec_group[first] < rec_group[second] && rec_dispatch[first] > rec_dispatch[second]) begin
          fail($sformatf("order: tag %0d die %0d (group %0d) left at %0d, after tag %0d die %0d (group %0d) at %0d",
                         rec_word[first][117:110], rec_word[first][123:118], rec_group[first],
                         rec_dispatch[first], rec_word[second][117:110], rec_word[second][123:118],
                         rec_group[second], rec_dispatch[second]));
        end
      end
    end
    ordered_checked = 1'b1;
  endtask

  // Groups first to last leave the port the given number of cycles apart.
  task automatic check_spacing(int first_group, int last_group, int cycles);
    longint edges [256];
    int count;
    count = 0;
    for (int index = 0; index < ordered_count; index++) begin
      int id;
      id = ordered_id[index];
      if (rec_group[id] >= first_group && rec_group[id] <= last_group) begin
        edges[count] = rec_dispatch[id];
        count++;
      end
    end
    for (int pass = 0; pass < count; pass++) begin
      for (int index = 0; index + 1 < count - pass; index++) begin
        if (edges[index] > edges[index + 1]) begin
          longint swap;
          swap = edges[index];
          edges[index] = edges[index + 1];
          edges[index + 1] = swap;
        end
      end
    end
    for (int index = 0; index + 1 < count; index++) begin
      if (edges[index + 1] - edges[index] != cycles) begin
        fail($sformatf("admissions of groups %0d to %0d: %0d cycles apart at at_edge %0d, expected %0d",
                       first_group, last_group, edges[index + 1] - edges[index], edges[index + 1], cycles));
      end
    end
  endtask

  // END OF A RUN
  // Drain, then every counter against the bench's own count.
  task automatic finish_run();
    drain();
    for (int address = 9'h008; address <= 9'h00E; address++) begin
      check_register(9'(address));
    end
    check_register(9'h010);
    check_register(9'h011);
    check_register(9'h012);
    check_register(9'h013);
    drain();
    $display("BENCH %0d descriptors, %0d readbacks, %0d completions (%0d dropped), %0d cycles",
             descriptors, readbacks, mirror_completed, mirror_cpl_dropped, cc);
    $display("FIGURE cycles %0d", cc);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
      $fatal(1, "bench failed");
    end
    $finish;
  endtask
