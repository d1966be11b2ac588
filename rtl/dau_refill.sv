// Per-die command lists and the refill engine that moves list heads into the predictor.
module dau_refill import dau_pkg::*; #(
  parameter int N_DIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot,
  // append from ingress
  input  logic                    append_valid,
  input  logic [DIE_W-1:0]        append_die,
  input  logic [TAG_W-1:0]        append_tag,
  input  logic [CLASS_W-1:0]      append_class,
  // predictor state
  input  logic [N_DIES-1:0]       entry_free,
  input  logic [N_DIES-1:0]       both_free,
  // next-pointer store
  output logic                    link_write,
  output logic [TAG_W-1:0]        link_tag,
  output logic [NP_W-1:0]         link_word,
  output logic                    start,
  output logic [TAG_W-1:0]        start_tag,
  output logic [LT_INDEX_W-1:0]   start_entry,
  input  logic [NP_W-1:0]         next_word0,
  input  logic [NP_W-1:0]         next_word1,
  // bank B and table read data
  input  logic [15:0]             bank_check,
  input  logic [TIME_W-1:0]       bank_deadline,
  input  logic [LT_ENTRY_W-1:0]   table_word,
  // training broadcast
  input  logic                    trn_valid,
  input  logic [DIE_W-1:0]        trn_die,
  input  logic [CLASS_W-1:0]      trn_class,
  input  logic [P_W-1:0]          trn_p,
  // tag store
  output logic [TAG_W-1:0]        age_tag,
  input  logic [AGE_W-1:0]        age,
  // predictor load
  output logic                    load_valid,
  output logic [DIE_W-1:0]        load_die,
  output logic [N_DIES-1:0]       load_hot,               // load_valid decoded by die
  output logic [TAG_W-1:0]        load_tag,
  output logic [CLASS_W-1:0]      load_class,
  output logic [TIME_W-1:0]       load_deadline,
  output logic [P_W-1:0]          load_p,
  output logic [AGE_W-1:0]        load_age,
  // integrity
  output logic [N_DIES-1:0]       fatal,
  output logic                    error_np,
  output logic                    error_link
);

  // LIST STATE
  logic [N_DIES-1:0][TAG_W-1:0]        head_tag;
  logic [N_DIES-1:0][CLASS_W-1:0]      head_class;
  logic [N_DIES-1:0][TAG_W-1:0]        tail_tag;
  logic [N_DIES-1:0][LIST_COUNT_W-1:0] count;
  logic [N_DIES-1:0]                   in_flight;

  // REFILL ORDER
  // One refill starts per slot. List heads are numbered in batches of a 3-bit count. A head is
  // renewed when an append lands on an empty list, and when a refill starts on a list that keeps a
  // command after the pop (the successor is head from that start, though its tag is written three
  // cycles later); a renewed head joins the open batch, and the open batch moves on behind every
  // renewal while it does not come round to the oldest, so heads renewed at different edges fall in
  // different batches until eight are held, and later ones then share the newest. The oldest batch
  // that has a die taking part goes first, the lower die first within a batch. When no die of the
  // oldest batch takes part, the next batch becomes the oldest and the heads left in the old one
  // join it, so a head that waits for a free entry keeps its place. A die takes part when it wants
  // a refill, and also while its refill is in flight with its list still holding a command and both
  // its entries free, since it will want again after the load: if such a die is the one chosen, no
  // refill starts in that slot. The count is 3 bits because every bit is a scan flop on clk_core,
  // whose seven chains must stay within 10% of clk_host's one.
  localparam int BATCH_W = 3;

  logic [N_DIES-1:0] want;
  logic [N_DIES-1:0] turn;
  logic [N_DIES-1:0] renew;
  logic [N_DIES-1:0][BATCH_W-1:0] batch;
  logic [BATCH_W-1:0] oldest;
  logic [BATCH_W-1:0] open;
  logic [N_DIES-1:0][BATCH_W-1:0] rank;
  logic [(1 << BATCH_W)-1:0][N_DIES-1:0] in_rank;
  logic [N_DIES-1:0] first;
  logic [N_DIES-1:0] grant;
  logic              advance;
  logic [DIE_W-1:0]  winner;
  logic [TAG_W-1:0]  winner_tag;
  logic [CLASS_W-1:0] winner_class;
  logic              winner_single;

  // Lowest set bit through a prefix OR of logarithmic depth; x & -x would be a ripple carry.
  function automatic logic [N_DIES-1:0] first_set(input logic [N_DIES-1:0] bits);
    logic [N_DIES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < N_DIES; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  always_comb begin
    for (int die = 0; die < N_DIES; die++) begin
      want[die] = entry_free[die] && !in_flight[die] && !fatal[die] && count[die] != '0;
      turn[die] = want[die] || (both_free[die] && in_flight[die] && !fatal[die] && count[die] != '0);
      rank[die] = batch[die] - oldest;
    end
  end

  // Dies taking part, by the age of their batch; the first non-empty rank is served. Each rank's
  // lowest die is found in parallel, so the late inputs (the free entries) pass one prefix OR.
  logic [(1 << BATCH_W)-1:0][N_DIES-1:0] pick;
  logic [(1 << BATCH_W)-1:0] filled;
  logic [(1 << BATCH_W)-1:0] below;
  logic [(1 << BATCH_W)-1:0] served;

  always_comb begin
    for (int r = 0; r < (1 << BATCH_W); r++) begin
      for (int die = 0; die < N_DIES; die++) begin
        in_rank[r][die] = turn[die] && rank[die] == BATCH_W'(r);
      end
      pick[r] = first_set(in_rank[r]);
      filled[r] = in_rank[r] != '0;
    end
    below = filled << 1;
    for (int span = 1; span < (1 << BATCH_W); span = span * 2) begin
      below = below | (below << span);
    end
    served = filled & ~below;
    first = '0;
    for (int r = 0; r < (1 << BATCH_W); r++) begin
      if (served[r]) begin
        first = first | pick[r];
      end
    end
  end

  assign grant = first & want;

  // The oldest batch moves on when none of its dies takes part; the open batch stays ahead of it
  // and moves on behind every renewal while it does not come round to the oldest.
  logic [BATCH_W-1:0] oldest_next;
  logic               bump;

  assign advance = in_rank[0] == '0;
  assign oldest_next = advance ? oldest + BATCH_W'(1) : oldest;
  assign bump = renew != '0 || oldest_next == open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch <= '0;
      oldest <= '0;
      open <= BATCH_W'(1);
    end else begin
      for (int die = 0; die < N_DIES; die++) begin
        if (renew[die]) begin
          batch[die] <= open;
        end else if (advance && batch[die] == oldest) begin
          batch[die] <= oldest_next;
        end
      end
      oldest <= oldest_next;
      if (bump && open + BATCH_W'(1) != oldest_next) begin
        open <= open + BATCH_W'(1);
      end
    end
  end

  always_comb begin
    winner = '0;
    winner_tag = '0;
    winner_class = '0;
    winner_single = 1'b0;
    for (int die = 0; die < N_DIES; die++) begin
      if (grant[die]) begin
        winner = winner | DIE_W'(die);
        winner_tag = winner_tag | head_tag[die];
        winner_class = winner_class | head_class[die];
        winner_single = winner_single | (count[die] == LIST_COUNT_W'(1));
      end
    end
  end

  // CHOICE (every edge)
  // The choice made at an even edge still holds at the odd edge after it: no die that is not in flight
  // changes its head, count, free entry or fatal flag at an even edge. The register splits the path
  // from the predictor array to the macro address registers.
  logic                    choice_valid;
  logic [N_DIES-1:0]       choice;                 // choice_die decoded
  logic [DIE_W-1:0]        choice_die;
  logic [TAG_W-1:0]        choice_tag;
  logic [CLASS_W-1:0]      choice_class;
  logic                    choice_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= grant != '0;
    end
  end

  always_comb begin
    for (int die = 0; die < N_DIES; die++) begin
      choice[die] = choice_die == DIE_W'(die);
    end
  end

  always_ff @(posedge clk) begin
    choice_die <= winner;
    choice_tag <= winner_tag;
    choice_class <= winner_class;
    choice_single <= winner_single;
  end

  // Starts fall in cycles ending at odd edges, so the reads land at even edges.
  assign start = !slot && choice_valid;
  assign start_tag = choice_tag;
  assign start_entry = {choice_die, choice_class};

  // LINK WRITE
  // An append sees the count before a refill start at the same edge, so a one-command list links here.
  logic [NP_W-2:0] link_entry;

  assign link_entry = {append_tag, append_class};
  assign link_write = append_valid && count[append_die] != '0;
  assign link_tag = tail_tag[append_die];
  assign link_word = {^link_entry, link_entry};

  // START STAGE (odd edge R)
  logic                  started;
  logic [DIE_W-1:0]      started_die;
  logic [TAG_W-1:0]      started_tag;
  logic [CLASS_W-1:0]    started_class;
  logic                  started_advance;
  logic                  started_forward;
  logic [NP_W-2:0]       started_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  // The head advances when the list still holds a command after the pop and a same-edge append.
  always_ff @(posedge clk) begin
    started_die <= choice_die;
    started_tag <= choice_tag;
    started_class <= choice_class;
    started_advance <= !choice_single || (append_valid && append_die == choice_die);
    started_forward <= link_write && link_tag == choice_tag;
    started_link <= link_entry;
  end

  // HOLD STAGE (even edge R+1)
  logic                  hold;
  logic [DIE_W-1:0]      hold_die;
  logic [TAG_W-1:0]      hold_tag;
  logic [CLASS_W-1:0]    hold_class;
  logic                  hold_advance;
  logic                  hold_forward;
  logic [NP_W-2:0]       hold_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (slot) begin
      hold <= started;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      hold_die <= started_die;
      hold_tag <= started_tag;
      hold_class <= started_class;
      hold_advance <= started_advance;
      hold_forward <= started_forward;
      hold_link <= started_link;
    end
  end

  // TRAINING FORWARD (odd edge R+2)
  // A training write at the edge of the table read is missed by the read; its p replaces the entry's.
  // The pulse lasts one cycle, so load_p takes its p at R+2 and keeps it at R+3.
  logic trn_hit;
  logic trained;

  assign trn_hit = trn_valid && trn_die == hold_die && trn_class == hold_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= 1'b0;
    end else begin
      trained <= trn_hit;
    end
  end

  // SUCCESSOR AND CHECKS (R+2 to R+3)
  logic            copy0_ok;
  logic            copy1_ok;
  logic            checked;
  logic [NP_W-2:0] successor;
  logic            finish;
  logic            broken;

  assign copy0_ok = !(^next_word0);
  assign copy1_ok = !(^next_word1);
  assign checked = hold_advance && !hold_forward;
  assign successor = hold_forward ? hold_link : (copy0_ok ? next_word0[NP_W-2:0] : next_word1[NP_W-2:0]);
  assign finish = slot && hold;
  assign broken = (checked && !copy0_ok && !copy1_ok) || bank_check != {hold_class, hold_die, hold_tag};
  assign age_tag = hold_tag;

  // LOAD STAGE (even edge R+3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_hot <= '0;
      error_np <= 1'b0;
      error_link <= 1'b0;
    end else begin
      load_valid <= finish;
      load_hot <= finish ? N_DIES'(1) << hold_die : '0;
      error_np <= finish && checked && (copy0_ok != copy1_ok);
      error_link <= finish && broken;
    end
  end

  always_ff @(posedge clk) begin
    load_die <= hold_die;
    load_tag <= hold_tag;
    load_class <= hold_class;
    load_deadline <= bank_deadline;
    if (trn_hit) begin
      load_p <= trn_p;
    end else if (!trained) begin
      load_p <= lt_predict(table_word, hold_class[1]);
    end
    load_age <= age;
  end

  // HEAD RENEWALS (the refill order's events)
  always_comb begin
    for (int die = 0; die < N_DIES; die++) begin
      renew[die] = (append_valid && append_die == DIE_W'(die) && count[die] == '0)
                   || (start && choice[die] && (!choice_single || (append_valid && append_die == choice_die)));
    end
  end

  // LIST UPDATES
  // Appends and starts land at odd edges, successors at even edges, so they never meet on one head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      in_flight <= '0;
      fatal <= '0;
    end else begin
      for (int die = 0; die < N_DIES; die++) begin
        count[die] <= count[die]
                      - LIST_COUNT_W'(start && choice[die])
                      + LIST_COUNT_W'(append_valid && append_die == DIE_W'(die));
        if (start && choice[die]) begin
          in_flight[die] <= 1'b1;
        end else if (load_hot[die]) begin
          in_flight[die] <= 1'b0;
        end
        if (finish && broken && hold_die == DIE_W'(die)) begin
          fatal[die] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int die = 0; die < N_DIES; die++) begin
      if (append_valid && append_die == DIE_W'(die)) begin
        tail_tag[die] <= append_tag;
        if (count[die] == '0) begin
          head_tag[die] <= append_tag;
          head_class[die] <= append_class;
        end
      end else if (finish && hold_advance && hold_die == DIE_W'(die)) begin
        {head_tag[die], head_class[die]} <= successor;
      end
    end
  end

  // CHECKS
  a_load_hot: assert property (@(posedge clk) load_hot == (load_valid ? N_DIES'(1) << load_die : '0));
  a_one_head_write: assert property (@(posedge clk)
    !(append_valid && finish && hold_advance && append_die == hold_die && count[append_die] == '0));

endmodule
