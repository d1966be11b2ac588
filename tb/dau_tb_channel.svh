// Channel model: completions for dispatched commands, in order per die, after a chosen service time.

  // SERVICE AND MEASURED TIME OF A DISPATCHED COMMAND
  function automatic void plan_completion(int id, longint at_edge);
    int cls;
    int service;
    cls = int'(rec_word[id][125:124]);
    service = chan_service_min;
    if (chan_service_max > chan_service_min) begin
      service = chan_service_min + random_below(chan_service_max - chan_service_min + 1);
    end
    rec_due[id] = at_edge + service;
    case (chan_measure_policy)
      1: begin
        case (cls)
          0: rec_measured[id] = 6000 + random_below(4000);
          1: rec_measured[id] = 9000 + random_below(5000);
          2: rec_measured[id] = 80000 + random_below(40000);
          default: rec_measured[id] = 400000 + random_below(200000);
        endcase
      end
      default: rec_measured[id] = service;
    endcase
    rec_flags[id] = (chan_no_train_percent > 0 && random_below(100) < chan_no_train_percent) ? 1 : 0;
    if (random_below(4) == 0) begin
      rec_flags[id] = rec_flags[id] | (random_below(128) << 1);   // reserved bits are ignored
    end
  endfunction

  // COMPLETION HANDSHAKE
  function automatic void completion_moved(logic [39:0] word);
    int die;
    int cls;
    int measured;
    int id;
    die = int'(word[39:34]);
    cls = int'(word[33:32]);
    measured = int'(word[31:8]);
    last_cpl_edge = cc;
    if (die < n_dies && flight_count[die] > 0) begin
      id = flight_id[die][flight_head[die]];
      flight_head[die] = (flight_head[die] + 1) % FLIGHT_DEPTH;
      flight_count[die]--;
      in_flight--;
      mirror_completed++;
      cpl_edge[die][cpl_edge_next[die]] = cc;
      cpl_edge_next[die] = (cpl_edge_next[die] + 1) % 4;
      if (!word[0]) begin
        train_entry(die * 4 + cls, measured, int'(mirror_weight), cls);
      end
      if (window_open && cc >= window_start_cc && cc <= window_end_cc) begin
        if (window_cpl_count == 0) begin
          window_first_cpl = cc;
        end
        window_last_cpl = cc;
        window_cpl_count++;
      end
    end else begin
      // DR-8: a completion for a die out of range or with nothing in flight.
      mirror_err_cpl = saturate_counter(mirror_err_cpl);
      mirror_cpl_dropped++;
    end
  endfunction

  function automatic bit stale_deliverable(int die);
    if (pend_count[die] != 0 || flight_count[die] != 0) begin
      return 1'b0;
    end
    for (longint number = host_sent; number < host_pushed; number++) begin
      logic [127:0] word;
      word = host_word[int'(number % HOST_DEPTH)];
      if (word[127:126] == 2'b00 && int'(word[123:118]) == die) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // NEXT COMPLETION TO PRESENT
  function automatic bit choose_completion(output logic [39:0] word);
    int best_die;
    longint best_due;
    bit best_waiting;
    int id;
    word = '0;
    cpl_stale_now = 1'b0;
    if (manual_request) begin
      word = manual_word;
      cpl_manual_now = 1'b1;
      return 1'b1;
    end
    cpl_manual_now = 1'b0;
    if (!chan_auto || chan_hold_all) begin
      return 1'b0;
    end
    // Among due completions, dies with a command waiting go first: the
    // channel's order across dies is free, and this keeps admission saturated.
    best_die = -1;
    best_due = 0;
    best_waiting = 1'b0;
    for (int die = 0; die < MAX_DIES; die++) begin
      if (flight_count[die] > 0 && !chan_hold[die]) begin
        id = flight_id[die][flight_head[die]];
        if (rec_due[id] <= cc) begin
          if (best_die < 0 || (pend_count[die] > 0 && !best_waiting)
              || ((pend_count[die] > 0) == best_waiting && rec_due[id] < best_due)) begin
            best_die = die;
            best_due = rec_due[id];
            best_waiting = pend_count[die] > 0;
          end
        end
      end
    end
    if (best_die < 0) begin
      // Completions of commands that a reset forgot: dropped as idle-die ones.
      // Only for a die with no new command that the block may have admitted.
      while (stale_head != stale_tail && !stale_deliverable(stale_die[stale_head])) begin
        stale_head = (stale_head + 1) % 1024;
        stale_count--;
      end
      if (stale_head != stale_tail) begin
        cpl_stale_now = 1'b1;
        word[39:34] = 6'(stale_die[stale_head]);
        word[33:32] = 2'(stale_class[stale_head]);
        word[31:8] = 24'd1000;
        word[7:0] = 8'h00;
        return 1'b1;
      end
      return 1'b0;
    end
    id = flight_id[best_die][flight_head[best_die]];
    word[39:34] = 6'(best_die);
    word[33:32] = rec_word[id][125:124];
    word[31:8] = 24'(rec_measured[id]);
    word[7:0] = chan_force_no_train ? 8'h01 : 8'(rec_flags[id]);
    return 1'b1;
  endfunction

  // Present a completion chosen by a run and wait for its handshake edge.
  task automatic manual_completion(int die, int cls, int measured, int flags, output longint at_edge);
    logic [39:0] word;
    longint start;
    word = '0;
    word[39:34] = 6'(die);
    word[33:32] = 2'(cls);
    word[31:8] = 24'(measured);
    word[7:0] = 8'(flags);
    if (die < n_dies && flight_count[die] == 0 && pend_count[die] != 0) begin
      bench_error($sformatf("completion for die %0d, which may have a command admitted", die));
    end
    while (manual_request) begin
      @(core_tick);
    end
    manual_word = word;
    manual_done = 1'b0;
    manual_request = 1'b1;
    start = cc;
    while (!manual_done) begin
      @(core_tick);
      if (cc - start > 100000) begin
        fail($sformatf("completion for die %0d never taken by cpl_ready", die));
        manual_request = 1'b0;
        break;
      end
    end
    at_edge = manual_edge;
  endtask
