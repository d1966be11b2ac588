// Port monitor on clk_core: dispatch words against the scoreboard, completion handshakes, drivers.

  // READBACK WORD
  // Readback words come in the order of the reads; all bits the interface
  // does not define are 0.
  function automatic void check_readback(logic [127:0] word, longint at_edge);
    int slot;
    logic [8:0] address;
    bit unmapped;
    if (rb_done >= rb_pushed) begin
      fail($sformatf("readback word %032h with no configuration read outstanding", word));
      return;
    end
    slot = int'(rb_done % READBACK_DEPTH);
    rb_done++;
    readbacks++;
    address = rb_address[slot];
    last_readback = word[31:0];
    if (word[120:112] !== address || word[124:121] !== 4'h0 || word[111:32] !== '0) begin
      fail($sformatf("readback word %032h for address %03h: address or unused bits wrong", word, address));
      return;
    end
    unmapped = word[125];
    case (rb_mode[slot])
      READ_EXACT: begin
        if (unmapped || word[31:0] !== rb_data[slot]) begin
          fail($sformatf("readback of %03h is %08h (unmapped %0d), expected %08h",
                         address, word[31:0], unmapped, rb_data[slot]));
        end
      end
      READ_UNMAPPED: begin
        if (!unmapped || word[31:0] !== '0) begin
          fail($sformatf("readback of unmapped %03h is %08h (unmapped %0d), expected flag and 0",
                         address, word[31:0], unmapped));
        end
      end
      READ_EITHER: begin
        if (unmapped || (word[31:0] !== rb_data[slot] && word[31:0] !== rb_alt[slot])) begin
          fail($sformatf("readback of %03h is %08h, expected %08h or %08h",
                         address, word[31:0], rb_data[slot], rb_alt[slot]));
        end
      end
      READ_PARAMS: begin
        if (n_dies == 0) begin
          n_dies = int'(word[5:0]);
          inflight_limit = int'(word[11:8]);
          if (inflight_limit < 1 || inflight_limit > 8) begin
            inflight_limit = INFLIGHT_MAX;
          end
        end
        if (unmapped || word[31:20] !== '0 || word[19:16] !== 4'(DSP_DEPTH) || word[15:12] !== '0
            || word[11:8] !== 4'(INFLIGHT_MAX) || word[7:6] !== '0 || int'(word[5:0]) != n_dies
            || n_dies < 24 || n_dies > 48) begin
          fail($sformatf("PARAMS reads %08h: expected N_DIES 24 to 48, in-flight limit %0d, queue depth %0d",
                         word[31:0], INFLIGHT_MAX, DSP_DEPTH));
        end
      end
      READ_NOW: begin
        if (unmapped || word[31:24] !== '0) begin
          fail($sformatf("NOW reads %08h", word[31:0]));
        end else begin
          observe_time(rb_gen[slot], rb_host_cc[slot] + 1, at_edge - 1, word[23:0], "NOW readback");
        end
      end
      default: begin
      end
    endcase
  endfunction

  // DESCRIPTOR
  // The descriptor must be the oldest outstanding command of its die,
  // unchanged but for its stamp (arrival order per die, exactly once).
  function automatic void check_descriptor(logic [127:0] word, longint at_edge, longint appear);
    int die;
    int tag;
    int id;
    int recent;
    longint admission;
    die = int'(word[123:118]);
    tag = int'(word[117:110]);
    descriptors++;
    mirror_admitted++;
    if (die >= n_dies) begin
      fail($sformatf("descriptor %032h for die %0d at or above N_DIES", word, die));
      return;
    end
    if (pend_count[die] == 0) begin
      fail($sformatf("descriptor %032h: die %0d has no command outstanding (duplicate, rejected or forgotten)",
                     word, die));
      return;
    end
    id = pend_id[die][pend_head[die]];
    if (word[127:24] !== rec_word[id][127:24]) begin
      fail($sformatf("descriptor %032h is not the oldest outstanding command of die %0d, %032h",
                     word, die, rec_word[id]));
      return;
    end
    pend_head[die] = (pend_head[die] + 1) % PEND_DEPTH;
    pend_count[die]--;
    outstanding--;
    tag_held[tag] = 1'b0;
    tag_alloc[tag] = 1'b0;
    rec_dispatch[id] = at_edge;
    rec_appear[id] = appear;
    rec_stamp[id] = word[23:0];
    // Exact while dsp_ready is high: the descriptor then enters an empty queue.
    admission = appear - L_DISPATCH;
    rec_admit[id] = admission;
    if (trace_dispatch) begin
      $display("BENCH trace: descriptor die %0d tag %0d class %0d at edge %0d (valid from %0d), %0d in flight",
               die, tag, word[125:124], at_edge, appear, flight_count[die]);
    end
    last_descriptor_edge = at_edge;
    // Stamp: NOW in the cycle the block took the command, after its host
    // handshake and at least L_DISPATCH + 1 edges before it moves here.
    observe_time(rec_gen[id], rec_host_cc[id] + 1, at_edge - L_DISPATCH - 1, word[23:0],
                 $sformatf("stamp of tag %0d die %0d", tag, die));
    // In-flight limit: completions that could have reached the admission
    // came at least 7 edges before this handshake.
    recent = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (cpl_edge[die][slot] > at_edge - 7) begin
        recent++;
      end
    end
    if (flight_count[die] + 1 - recent > inflight_limit) begin
      fail($sformatf("die %0d has %0d commands dispatched and not completed (limit %0d)",
                     die, flight_count[die] + 1 - recent, inflight_limit));
    end
    if (flight_count[die] >= FLIGHT_DEPTH) begin
      bench_error("in-flight ring overflow");
      return;
    end
    held_descriptor(id, die, appear);
    flight_id[die][(flight_head[die] + flight_count[die]) % FLIGHT_DEPTH] = id;
    flight_count[die]++;
    in_flight++;
    plan_completion(id, at_edge);
    if (window_open && admission >= window_start_cc && admission <= window_end_cc) begin
      if (window_dsp_count == 0) begin
        window_first_dsp = admission;
      end else if (admission - window_last_dsp > 2 && window_gaps < 10) begin
        // A lost slot: say whether some die had a command waiting and room.
        int ready_dies;
        ready_dies = 0;
        for (int other = 0; other < n_dies; other++) begin
          if (pend_count[other] > 0 && flight_count[other] < inflight_limit) begin
            ready_dies++;
          end
        end
        window_gaps++;
        $display("BENCH window: %0d cycles between admissions at edge %0d; %0d dies had a command waiting and room",
                 admission - window_last_dsp, admission, ready_dies);
      end
      window_last_dsp = admission;
      window_dsp_count++;
    end
  endfunction

  // DISPATCH PORT
  // A word moves at an edge where dsp_valid and dsp_ready are both high;
  // until then the block must hold it (review case 3: each word moves once).
  function automatic void monitor_dispatch();
    bit moved;
    if (dsp_was_held && (dsp_valid !== 1'b1 || dsp_data !== dsp_last_data)) begin
      fail($sformatf("dispatch word %032h withdrawn or changed before it moved", dsp_last_data));
    end
    if (dsp_valid === 1'b1 && !dsp_was_valid) begin
      dsp_appear_edge = cc - 1;
    end
    moved = (dsp_valid === 1'b1) && dsp_ready;
    if (moved) begin
      case (dsp_data[127:126])
        2'b11: check_readback(dsp_data, cc);
        2'b00: check_descriptor(dsp_data, cc, dsp_appear_edge);
        default: fail($sformatf("dispatch word %032h of kind %0d", dsp_data, dsp_data[127:126]));
      endcase
    end
    dsp_was_held = (dsp_valid === 1'b1) && !dsp_ready;
    dsp_last_data = dsp_data;
    // After a move the next word, if any, was loaded at this edge.
    dsp_was_valid = (dsp_valid === 1'b1) && !moved;
  endfunction

  // CLK_CORE EDGE
  always @(posedge clk_core) begin
    logic [39:0] next_word;
    bit present;
    bit moved;
    cc = cc + 1;
    if (!rst_n) begin
      // Reset clears the ports without a clock (interface, Reset).
      if (dsp_valid !== 1'b0 || cpl_ready !== 1'b0) begin
        fail($sformatf("dsp_valid %b or cpl_ready %b not low in reset", dsp_valid, cpl_ready));
      end
      dsp_was_held = 1'b0;
      dsp_was_valid = 1'b0;
      cpl_expect_low = 1'b0;
    end else if (checking) begin
      // No X on any output after reset.
      if ($isunknown({dsp_valid, cpl_ready, scan_out}) || (dsp_valid === 1'b1 && $isunknown(dsp_data))) begin
        fail($sformatf("X or Z on an output: dsp_valid %b cpl_ready %b scan_out %b dsp_data %032h",
                       dsp_valid, cpl_ready, scan_out, dsp_data));
      end
      monitor_dispatch();
      held_edge();
      moved = cpl_valid && (cpl_ready === 1'b1);
      // Interface, completion word: cpl_ready is low in the cycle after every
      // accepted completion.
      if (cpl_expect_low && cpl_ready === 1'b1) begin
        fail("cpl_ready high in the cycle after an accepted completion");
      end
      cpl_expect_low = moved;
      if (moved) begin
        completion_moved(cpl_data);
        if (cpl_manual_now) begin
          manual_request = 1'b0;
          manual_done = 1'b1;
          manual_edge = cc;
        end
        if (cpl_stale_now) begin
          stale_head = (stale_head + 1) % 1024;
          stale_count--;
        end
        cpl_presenting = 1'b0;
      end
    end
    // Dispatch ready for the next cycle.
    case (dsp_policy)
      DSP_RANDOM: dsp_ready <= (random_below(100) < dsp_percent);
      DSP_PATTERN: begin
        dsp_ready <= dsp_pattern[dsp_pattern_index];
        dsp_pattern_index = (dsp_pattern_index + 1) % dsp_pattern_length;
      end
      default: dsp_ready <= dsp_level;
    endcase
    if (dsp_force_low > 0) begin
      dsp_ready <= 1'b0;
      dsp_force_low--;
    end
    // Completion for the next cycle: hold the one on the port until it moves.
    if (!cpl_presenting) begin
      present = choose_completion(next_word);
      if (present) begin
        cpl_presenting = 1'b1;
        cpl_valid <= 1'b1;
        cpl_data <= next_word;
      end else begin
        cpl_valid <= 1'b0;
      end
    end
    -> core_tick;
  end
