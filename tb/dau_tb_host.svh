// Host side: the command port driver and the fate of every word that moves on it.

  // REGISTER MIRROR READ
  function automatic void mirror_read(logic [8:0] address, output bit unmapped, output logic [31:0] data);
    unmapped = 1'b0;
    data = '0;
    if (address >= 9'h100) begin
      data = {mirror_mean[address - 9'h100], mirror_dev[address - 9'h100]};
    end else begin
      case (address)
        9'h000, 9'h001, 9'h002, 9'h003: data = mirror_target[address[1:0]];
        9'h004: data = mirror_weight;
        9'h008: data = 32'(mirror_err_die);
        9'h009: data = 32'(mirror_err_tag);
        9'h00A: data = 32'(mirror_err_kind);
        9'h00B: data = 32'(mirror_err_cfg);
        9'h00C: data = 32'(mirror_err_cpl);
        9'h00D, 9'h00E, 9'h010, 9'h011: data = '0;
        9'h012: data = 32'(mirror_admitted);
        9'h013: data = 32'(mirror_completed);
        9'h005, 9'h014: data = '0;
        default: unmapped = 1'b1;
      endcase
    end
  endfunction

  function automatic bit write_accepted(logic [8:0] address, logic [31:0] data);
    if (address <= 9'h003) begin
      return data <= 32'(TARGET_MAX);
    end
    if (address == 9'h004) begin
      return data <= 32'd7;
    end
    if (address == 9'h005) begin
      return data <= 32'hFF_FFFF;
    end
    return 1'b0;
  endfunction

  // WORD FATES AT THE HANDSHAKE
  // Words are taken in order, so the fate of each is known when it moves.
  function automatic void host_accept(int slot);
    logic [127:0] word;
    logic [1:0] kind;
    int die;
    int tag;
    int expect_fate;
    int id;
    logic [8:0] address;
    logic [31:0] data;
    bit unmapped;
    word = host_word[slot];
    kind = word[127:126];
    expect_fate = host_expect[slot];
    host_words_accepted++;
    last_host_cc = cc;
    case (kind)
      2'b00: begin
        die = int'(word[123:118]);
        tag = int'(word[117:110]);
        if (die >= n_dies) begin
          // Out-of-range die: ERR_DIE only, whatever the tag (interface).
          if (expect_fate != EXPECT_AUTO && expect_fate != EXPECT_DIE) begin
            bench_error($sformatf("command for die %0d expected fate %0d", die, expect_fate));
          end
          mirror_err_die = saturate_counter(mirror_err_die);
          if (tag_alloc[tag] && !tag_held[tag]) begin
            tag_alloc[tag] = 1'b0;
          end
        end else if (tag_held[tag]) begin
          // Held tag: the earlier command cannot have been admitted (the run
          // made sure), so this one is dropped and counted.
          if (expect_fate != EXPECT_TAG) begin
            bench_error($sformatf("tag %0d reused while its command may still be held", tag));
          end
          mirror_err_tag = saturate_counter(mirror_err_tag);
        end else begin
          if (expect_fate != EXPECT_AUTO) begin
            bench_error($sformatf("command tag %0d die %0d expected fate %0d but is acceptable",
                                  tag, die, expect_fate));
          end
          id = next_record;
          next_record = (next_record + 1) & RECORD_MASK;
          rec_word[id] = word;
          rec_host_cc[id] = cc;
          rec_gen[id] = gen_current;
          rec_dispatch[id] = -1;
          rec_appear[id] = -1;
          rec_group[id] = -1;
          rec_forgotten[id] = 1'b0;
          rec_admit[id] = -1;
          held_accept(id);
          rec_target[id] = int'(mirror_target[word[125:124]]);
          rec_epoch[id] = epoch_count;
          if (pend_count[die] >= PEND_DEPTH) begin
            bench_error("per-die queue overflow");
          end
          pend_id[die][(pend_head[die] + pend_count[die]) % PEND_DEPTH] = id;
          pend_count[die]++;
          outstanding++;
          tag_held[tag] = 1'b1;
          tag_last_id[tag] = id;
        end
      end
      2'b01: begin
        address = word[120:112];
        data = word[31:0];
        if (write_accepted(address, data)) begin
          if (address <= 9'h003) begin
            mirror_target[address[1:0]] = data;
          end else if (address == 9'h004) begin
            mirror_weight = data;
          end else begin
            // A NOW load starts a new time generation; it takes effect after
            // the words ahead of it, within 100 cycles while ingress runs.
            new_generation(cc + 1 - longint'(data), cc + 100 - longint'(data));
          end
        end else begin
          mirror_err_cfg = saturate_counter(mirror_err_cfg);
        end
      end
      2'b10: begin
        address = word[120:112];
        id = int'(rb_pushed % READBACK_DEPTH);
        rb_address[id] = address;
        rb_mode[id] = host_read_mode[slot];
        rb_data[id] = host_read_data[slot];
        rb_alt[id] = host_read_alt[slot];
        rb_host_cc[id] = cc;
        rb_gen[id] = gen_current;
        if (host_read_mode[slot] == READ_MIRROR) begin
          mirror_read(address, unmapped, data);
          rb_mode[id] = unmapped ? READ_UNMAPPED : READ_EXACT;
          if (address == 9'h005) begin
            rb_mode[id] = READ_NOW;
          end else if (address == 9'h014) begin
            rb_mode[id] = READ_PARAMS;
          end else if (address == 9'h013 && mirror_cpl_dropped != 0) begin
            // COMPLETED: counting only applied completions, or every accepted one.
            rb_mode[id] = READ_EITHER;
            rb_alt[id] = 32'(mirror_completed + mirror_cpl_dropped);
          end
          rb_data[id] = data;
        end
        rb_pushed++;
      end
      default: begin
        if (expect_fate != EXPECT_KIND && expect_fate != EXPECT_AUTO) begin
          bench_error("kind 11 word with another expected fate");
        end
        mirror_err_kind = saturate_counter(mirror_err_kind);
      end
    endcase
  endfunction

  // COMMAND PORT DRIVER
  // valid and data are held until the word moves; idle cycles between words
  // come from host_idle_percent.
  always @(posedge clk_host) begin
    int slot;
    bit moved;
    moved = cmd_valid && cmd_ready && rst_n;
    if (checking && !in_reset && $isunknown(cmd_ready)) begin
      fail("cmd_ready is X or Z after reset");
    end
    if (!rst_n && cmd_ready === 1'b1) begin
      fail("cmd_ready high while rst_n is low");
    end
    if (moved) begin
      slot = int'(host_sent % HOST_DEPTH);
      host_accept(slot);
      host_sent++;
    end
    if (cmd_valid && !moved) begin
      cmd_valid <= 1'b1;
    end else if (host_sent < host_pushed && (host_idle_percent == 0 || random_below(100) >= host_idle_percent)) begin
      slot = int'(host_sent % HOST_DEPTH);
      cmd_valid <= 1'b1;
      cmd_data <= host_word[slot];
    end else begin
      cmd_valid <= 1'b0;
    end
    -> host_tick;
  end

  // SENDING
  // Queue a word; returns its sequence number on the port.
  task automatic push_word(logic [127:0] word, int expect_fate, int read_mode, logic [31:0] read_data,
                           logic [31:0] read_alt, output longint number);
    int slot;
    while (host_pushed - host_sent >= HOST_DEPTH) begin
      @(host_tick);
    end
    slot = int'(host_pushed % HOST_DEPTH);
    host_word[slot] = word;
    host_expect[slot] = expect_fate;
    host_read_mode[slot] = read_mode;
    host_read_data[slot] = read_data;
    host_read_alt[slot] = read_alt;
    number = host_pushed;
    host_pushed++;
  endtask

  task automatic wait_sent(longint number);
    longint start;
    start = cc;
    while (host_sent <= number) begin
      @(host_tick);
      if (cc - start > 200000) begin
        fail($sformatf("word %0d never taken by cmd_ready", number));
        return;
      end
    end
  endtask

  task automatic send_word(logic [127:0] word, int expect_fate);
    longint number;
    push_word(word, expect_fate, 0, '0, '0, number);
    wait_sent(number);
  endtask

  function automatic logic [127:0] junk_bits();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [127:0] make_command(int cls, int die, int tag);
    logic [127:0] word;
    logic [127:0] noise;
    noise = junk_bits();
    word = '0;
    word[125:124] = 2'(cls);
    word[123:118] = 6'(die);
    word[117:110] = 8'(tag);
    word[109:102] = 8'(run_id);
    word[101:70] = 32'(next_record + host_pushed);
    word[69:24] = noise[45:0];
    word[23:0] = noise[87:64];      // ignored on input
    return word;
  endfunction

  task automatic send_command(int cls, int die, int tag, int expect_fate);
    send_word(make_command(cls, die, tag), expect_fate);
  endtask

  // Configuration write with noise in the bits that the block ignores.
  task automatic config_write(logic [8:0] address, logic [31:0] data);
    logic [127:0] word;
    word = junk_bits();
    word[127:126] = 2'b01;
    word[120:112] = address;
    word[31:0] = data;
    send_word(word, 0);
  endtask

  task automatic config_read(logic [8:0] address, int mode, logic [31:0] data, logic [31:0] alt);
    logic [127:0] word;
    longint number;
    word = junk_bits();
    word[127:126] = 2'b10;
    word[120:112] = address;
    push_word(word, 0, mode, data, alt, number);
    wait_sent(number);
  endtask

  // Read a register and compare it with the bench's mirror.
  task automatic check_register(logic [8:0] address);
    config_read(address, READ_MIRROR, '0, '0);
  endtask

  // A free tag for generated traffic, or -1.
  function automatic int allocate_tag();
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (tag_pointer + step) & 255;
      if (!tag_alloc[tag] && !tag_held[tag]) begin
        tag_alloc[tag] = 1'b1;
        tag_pointer = (tag + 1) & 255;
        return tag;
      end
    end
    return -1;
  endfunction

  task automatic send_generated(int cls, int die, bit wait_for_it);
    int tag;
    send_generated_tag(cls, die, wait_for_it, tag);
  endtask

  task automatic send_generated_tag(int cls, int die, bit wait_for_it, output int tag);
    longint number;
    tag = allocate_tag();
    while (tag < 0) begin
      @(core_tick);
      tag = allocate_tag();
    end
    push_word(make_command(cls, die, tag), EXPECT_AUTO, 0, '0, '0, number);
    if (wait_for_it) begin
      wait_sent(number);
    end
  endtask
