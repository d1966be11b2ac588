// Occupancy predictor of one die: head and next entries, their priority keys and the busy-until state.
module dau_predictor
  import dau_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic epoch,
  input  logic [TIME_W-1:0] now_not,             // ~now of this cycle, from the group copy
  input  logic admit,                            // head admitted, applied at this edge
  input  logic correct,                          // oldest command in flight completed
  input  logic load,
  input  logic [TAG_W-1:0] load_tag,
  input  logic [CLASS_W-1:0] load_class,
  input  logic [TIME_W-1:0] load_deadline,
  input  logic [P_W-1:0] load_p,
  input  logic [AGE_W-1:0] load_age,
  input  logic train,
  input  logic [CLASS_W-1:0] train_class,
  input  logic [P_W-1:0] train_p,
  input  logic fatal,
  output logic [KEY_W-1:0] key,
  output logic [KEY_W-1:0] key_la,
  output logic [TAG_W-1:0] tag_head,
  output logic [TAG_W-1:0] tag_next,
  output logic entry_free,
  output logic both_free,
  output logic inflight
);

  localparam int B_W = P_W + 1;                  // two predicted times in flight stay below 2^23
  localparam logic [AGE_W-1:0] AGE_LATE = 2'd2;

  // Age step, saturating at 2
  function automatic logic [AGE_W-1:0] age_step(input logic [AGE_W-1:0] age, input logic step);
    return (step && age != AGE_LATE) ? age + 1'b1 : age;
  endfunction

  // Carry-save row: returns {sum, carry} with sum + carry == a + b + c + carry_in; the carry
  // vector is shifted up one place and carry_in takes its free low bit.
  function automatic logic [2*TIME_W-1:0] carry_save(input logic [TIME_W-1:0] a,
                                                      input logic [TIME_W-1:0] b,
                                                      input logic [TIME_W-1:0] c,
                                                      input logic carry_in);
    logic [TIME_W-1:0] sum;
    logic [TIME_W-2:0] majority;
    sum = a ^ b ^ c;
    majority = (a[TIME_W-2:0] & b[TIME_W-2:0]) | (a[TIME_W-2:0] & c[TIME_W-2:0]) | (b[TIME_W-2:0] & c[TIME_W-2:0]);
    return {sum, majority, carry_in};
  endfunction

  // ENTRY STATE
  logic head_valid;
  logic [TAG_W-1:0] head_tag;
  logic [CLASS_W-1:0] head_class;
  logic [TIME_W-1:0] head_deadline;
  logic [P_W-1:0] head_p;
  logic [AGE_W-1:0] head_age;
  logic next_valid;
  logic [TAG_W-1:0] next_tag;
  logic [CLASS_W-1:0] next_class;
  logic [TIME_W-1:0] next_deadline;
  logic [P_W-1:0] next_p;
  logic [AGE_W-1:0] next_age;

  // BUSY-UNTIL STATE
  logic [B_W-1:0] backlog;
  logic [CNT_W-1:0] count;
  logic [P_W-1:0] second_p;                      // admitted p of the later command in flight

  // STEERING
  logic head_kept;
  logic load_head;
  logic load_next;
  logic head_fields_enable;
  logic [CLASS_W-1:0] head_class_d;
  logic [CLASS_W-1:0] next_class_d;
  logic train_head;
  logic train_next;
  logic head_fields_clk;
  logic head_p_clk;
  logic head_age_clk;
  logic next_fields_clk;
  logic next_p_clk;
  logic next_age_clk;
  logic second_clk;

  // BUSY-UNTIL ARITHMETIC
  logic counting;
  logic [B_W-1:0] head_p_less;
  logic [P_W-1:0] remaining_p;
  logic [B_W-1:0] backlog_base;
  logic [B_W-1:0] backlog_add;
  logic [B_W-1:0] backlog_d;

  // KEY ARITHMETIC
  logic [TIME_W-1:0] head_p_not;
  logic [TIME_W-1:0] next_p_not;
  logic [TIME_W-1:0] backlog_not;
  logic [2*TIME_W-1:0] head_row1;
  logic [2*TIME_W-1:0] head_row2;
  logic [2*TIME_W-1:0] next_row1;
  logic [2*TIME_W-1:0] next_row2;
  logic [TIME_W-1:0] head_distance;
  logic [TIME_W-1:0] head_slack;
  logic [TIME_W-1:0] next_distance;
  logic [TIME_W-1:0] next_slack;
  logic [3:0] carry_unused;
  logic head_eligible;
  logic lookahead_eligible;
  logic [KEY_W-1:0] key_d;
  logic [KEY_W-1:0] key_la_d;

  // PROMOTION AND LOAD STEERING
  // An admitted head takes the next entry at the same edge; a load takes the first entry free after that.
  assign head_kept = admit ? next_valid : head_valid;
  assign load_head = load && !head_kept;
  assign load_next = load && head_kept;
  assign head_fields_enable = load_head || admit;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= head_kept || load;
      next_valid <= (next_valid && !admit) || load_next;
    end
  end

  // TRAINING MATCH
  // Against the class held after this edge, so a load at the same edge is trained too.
  assign head_class_d = load_head ? load_class : (admit ? next_class : head_class);
  assign next_class_d = load_next ? load_class : next_class;
  assign train_head = train && train_class == head_class_d;
  assign train_next = train && train_class == next_class_d;

  // HEAD FIELDS
  // tag, class and deadline
  dau_icg u_head_fields_gate (
    .clk     (clk),
    .enable  (head_fields_enable),
    .scan_en (scan_en),
    .gclk    (head_fields_clk)
  );

  always_ff @(posedge head_fields_clk) begin
    head_tag <= load_head ? load_tag : next_tag;
    head_class <= load_head ? load_class : next_class;
    head_deadline <= load_head ? load_deadline : next_deadline;
  end

  // predicted time
  dau_icg u_head_p_gate (
    .clk     (clk),
    .enable  (head_fields_enable || train_head),
    .scan_en (scan_en),
    .gclk    (head_p_clk)
  );

  always_ff @(posedge head_p_clk) begin
    if (train_head) begin
      head_p <= train_p;
    end else begin
      head_p <= load_head ? load_p : next_p;
    end
  end

  // age
  dau_icg u_head_age_gate (
    .clk     (clk),
    .enable  (head_fields_enable || epoch),
    .scan_en (scan_en),
    .gclk    (head_age_clk)
  );

  always_ff @(posedge head_age_clk) begin
    if (load_head) begin
      head_age <= age_step(load_age, epoch);
    end else if (admit) begin
      head_age <= age_step(next_age, epoch);
    end else begin
      head_age <= age_step(head_age, epoch);
    end
  end

  // NEXT FIELDS
  // tag, class and deadline
  dau_icg u_next_fields_gate (
    .clk     (clk),
    .enable  (load_next),
    .scan_en (scan_en),
    .gclk    (next_fields_clk)
  );

  always_ff @(posedge next_fields_clk) begin
    next_tag <= load_tag;
    next_class <= load_class;
    next_deadline <= load_deadline;
  end

  // predicted time
  dau_icg u_next_p_gate (
    .clk     (clk),
    .enable  (load_next || train_next),
    .scan_en (scan_en),
    .gclk    (next_p_clk)
  );

  always_ff @(posedge next_p_clk) begin
    next_p <= train_next ? train_p : load_p;
  end

  // age
  dau_icg u_next_age_gate (
    .clk     (clk),
    .enable  (load_next || epoch),
    .scan_en (scan_en),
    .gclk    (next_age_clk)
  );

  always_ff @(posedge next_age_clk) begin
    next_age <= age_step(load_next ? load_age : next_age, epoch);
  end

  // IN-FLIGHT TIME
  // A completion needs only the p of the command still in flight, which is the later of two; the
  // oldest command's p is never read, so it is not kept. The register takes the head's p as held
  // before this edge at every admission, so a training write at the admission edge does not
  // reach a command already dispatched; it is read only with count 2, when it holds the later
  // command's p.
  dau_icg u_second_gate (
    .clk     (clk),
    .enable  (admit),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_p <= head_p;
  end

  // BUSY-UNTIL UPDATE
  // One compare-select-add. The compare is b != 0; it selects the operands of a single adder, so
  // the count-down needs no carry chain of its own: max(b - 1, 0) + e.p is b + (e.p - 1) when b
  // is not 0, and e.p - 1 comes from the head register beside the admission decode. On a
  // completion the base is the p still in flight. No saturation: with one command in flight b
  // is at most its p, so the sum stays below 2^23.
  assign counting = backlog != '0 && !correct;
  assign head_p_less = B_W'(head_p) - 1'b1;
  assign remaining_p = (count == CNT_W'(2)) ? second_p : '0;
  assign backlog_base = correct ? B_W'(remaining_p) : backlog;

  always_comb begin
    case ({admit, counting})
      2'b00: backlog_add = '0;
      2'b01: backlog_add = '1;
      2'b10: backlog_add = B_W'(head_p);
      default: backlog_add = head_p_less;
    endcase
  end

  assign backlog_d = backlog_base + backlog_add;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog <= '0;
      count <= '0;
    end else begin
      backlog <= backlog_d;
      count <= count + CNT_W'(admit) - CNT_W'(correct);
    end
  end

  // ELIGIBILITY
  // The look-ahead needs nothing in flight, and then b is 0, so its backlog is the head's p.
  assign head_eligible = head_valid && !fatal && count < CNT_W'(INFLIGHT_MAX);
  assign lookahead_eligible = head_valid && next_valid && !fatal && count < CNT_W'(INFLIGHT_MAX - 1);

  // HEAD DISTANCE AND SLACK
  // dl = deadline + ~now + 1 beside s = deadline + ~now + ~p + ~b + 3: a carry-save tree of two
  // rows and one adder, with the constant in the carry-ins. Each adder takes its carry-in as an
  // extra low bit of both operands, so synthesis sees one two-operand adder and not a three-
  // operand sum, which it maps with a slower carry chain.
  assign head_p_not = ~TIME_W'(head_p);
  assign next_p_not = ~TIME_W'(next_p);
  assign backlog_not = ~TIME_W'(backlog);
  assign {head_distance, carry_unused[0]} = {head_deadline, 1'b1} + {now_not, 1'b1};
  assign head_row1 = carry_save(head_deadline, now_not, head_p_not, 1'b1);
  assign head_row2 = carry_save(head_row1[2*TIME_W-1:TIME_W], head_row1[TIME_W-1:0], backlog_not, 1'b1);
  assign {head_slack, carry_unused[1]} = {head_row2[2*TIME_W-1:TIME_W], 1'b1} + {head_row2[TIME_W-1:0], 1'b1};

  // LOOK-AHEAD DISTANCE AND SLACK
  // the next entry behind b' = head p
  assign {next_distance, carry_unused[2]} = {next_deadline, 1'b1} + {now_not, 1'b1};
  assign next_row1 = carry_save(next_deadline, now_not, next_p_not, 1'b1);
  assign next_row2 = carry_save(next_row1[2*TIME_W-1:TIME_W], next_row1[TIME_W-1:0], head_p_not, 1'b1);
  assign {next_slack, carry_unused[3]} = {next_row2[2*TIME_W-1:TIME_W], 1'b1} + {next_row2[TIME_W-1:0], 1'b1};

  // KEYS
  dau_key u_head_key (
    .eligible (head_eligible),
    .age_late (head_age == AGE_LATE),
    .deadline (head_distance),
    .slack    (head_slack),
    .key      (key_d)
  );

  dau_key u_lookahead_key (
    .eligible (lookahead_eligible),
    .age_late (next_age == AGE_LATE),
    .deadline (next_distance),
    .slack    (next_slack),
    .key      (key_la_d)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= '0;
      key_la <= '0;
    end else begin
      key <= key_d;
      key_la <= key_la_d;
    end
  end

  // OUTPUTS
  assign tag_head = head_tag;
  assign tag_next = next_tag;
  assign entry_free = !head_valid || !next_valid || admit;
  assign both_free = !next_valid && (!head_valid || admit);
  assign inflight = count != '0;

  // INTERFACE RULES
  // No reset qualifier: the pulses and the state checked are all zero while reset is held.
  assert property (@(posedge clk) !(load && head_kept && next_valid && !admit))
    else $error("load into a die with no free entry");

  assert property (@(posedge clk) !load || load_age <= AGE_LATE)
    else $error("load with an age above 2");

  assert property (@(posedge clk) !admit || head_valid)
    else $error("admission of a die with no head");

  assert property (@(posedge clk) !admit || count < CNT_W'(INFLIGHT_MAX))
    else $error("admission of a die at the in-flight limit");

  assert property (@(posedge clk) !correct || count != '0)
    else $error("correction of a die with nothing in flight");

  // BUSY-UNTIL INVARIANTS
  // b is 0 with nothing in flight, which the look-ahead relies on, and below 2^22 whenever the
  // die is eligible, which keeps the slack inside 24 signed bits.
  assert property (@(posedge clk) count != '0 || backlog == '0)
    else $error("backlog with nothing in flight");

  assert property (@(posedge clk) count == CNT_W'(INFLIGHT_MAX) || !backlog[B_W-1])
    else $error("backlog of 2^22 or more with an entry eligible");

  assert property (@(posedge clk) count <= CNT_W'(INFLIGHT_MAX))
    else $error("count above the in-flight limit");

endmodule
