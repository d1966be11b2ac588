// Dispatch queue: descriptors from bank A and readback words, in order, behind the output register.
module dau_dispatch import dau_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  // admission and bank A descriptor
  input  logic              adm_valid,
  input  logic [WORD_W-1:0] bank_word,
  // readback issue and word
  input  logic              readback_issue,
  input  logic              readback_valid,
  input  logic [WORD_W-1:0] readback_word,
  // credits
  output logic              credit,
  output logic              read_credit,
  // dispatch port
  output logic              dsp_valid,
  input  logic              dsp_ready,
  output logic [WORD_W-1:0] dsp_data
);

  localparam int FILL_W = 3;                    // 0 to DSP_DEPTH words

  // DESCRIPTORS IN FLIGHT
  // Bank A address at A+1, macro read at A+2, capture at A+3, queue at A+L_DISPATCH.
  logic [L_DISPATCH-2:0] descriptor_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_stage <= '0;
    end else begin
      descriptor_stage <= {descriptor_stage[L_DISPATCH-3:0], adm_valid};
    end
  end

  // INCOMING WORD
  // Descriptors arrive at even edges and readback words at odd edges, never together.
  logic              incoming;
  logic [WORD_W-1:0] incoming_word;

  assign incoming = descriptor_stage[L_DISPATCH-2] || readback_valid;
  assign incoming_word = descriptor_stage[L_DISPATCH-2] ? bank_word : readback_word;

  // QUEUE
  // Entry 0 is the output register; dsp_ready moves the queue without a register in between.
  // dsp_ready arrives late, so each entry's next word is formed for both outcomes from
  // registered state and dsp_ready picks one of them at the register.
  logic [DSP_DEPTH-1:0]             queue_valid;
  logic [DSP_DEPTH-1:0][WORD_W-1:0] queue_word;
  logic                             leave;
  logic [DSP_DEPTH-1:0]             shifted;
  logic [DSP_DEPTH-1:0]             take;
  logic [DSP_DEPTH-1:0]             take_stay;
  logic [DSP_DEPTH-1:0]             take_leave;
  logic [DSP_DEPTH-1:0][WORD_W-1:0] word_stay;
  logic [DSP_DEPTH-1:0][WORD_W-1:0] word_leave;

  assign leave = queue_valid[0] && dsp_ready;
  assign shifted = leave ? (queue_valid >> 1) : queue_valid;
  assign take = leave ? take_leave : take_stay;
  assign take_stay = incoming ? (~queue_valid & {queue_valid[DSP_DEPTH-2:0], 1'b1}) : '0;
  assign take_leave = incoming ? (~(queue_valid >> 1) & {queue_valid[DSP_DEPTH-1:1], 1'b1}) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted | take;
    end
  end

  always_comb begin
    for (int i = 0; i < DSP_DEPTH; i++) begin
      word_stay[i] = take_stay[i] ? incoming_word : queue_word[i];
      if (i < DSP_DEPTH - 1) begin
        word_leave[i] = take_leave[i] ? incoming_word : queue_word[i+1];
      end else begin
        word_leave[i] = take_leave[i] ? incoming_word : queue_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_word <= leave ? word_leave : word_stay;
  end

  assign dsp_valid = queue_valid[0];
  assign dsp_data = queue_word[0];

  // CREDITS
  // Words queued or in flight; an admission leaves one word free for a readback.
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_next;

  assign fill_next = fill + FILL_W'(adm_valid) + FILL_W'(readback_issue) - FILL_W'(leave);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      credit <= 1'b0;
      read_credit <= 1'b0;
    end else begin
      fill <= fill_next;
      credit <= fill_next < FILL_W'(DSP_DEPTH - 1);
      read_credit <= fill_next < FILL_W'(DSP_DEPTH);
    end
  end

  // CHECKS
  // The properties hold in reset as well, so they need no reset qualifier.
  a_no_overflow: assert property (@(posedge clk) !incoming || !shifted[DSP_DEPTH-1]);
  a_fill_bound: assert property (@(posedge clk) fill <= FILL_W'(DSP_DEPTH));
  a_word_held: assert property (@(posedge clk)
    !($past(dsp_valid && !dsp_ready) && dsp_valid) || dsp_data == $past(dsp_data));

endmodule
