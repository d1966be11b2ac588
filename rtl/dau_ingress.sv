// Ingress: pops the command FIFO at even edges, checks, stamps and routes each word.
module dau_ingress import dau_pkg::*; #(
  parameter int N_DIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot,
  input  logic [TIME_W-1:0]     now,
  input  logic [3:0][P_W-1:0]   target,
  // command FIFO
  input  logic                  fifo_valid,
  input  logic [WORD_W-1:0]     fifo_word,
  output logic                  pop,
  // tag store
  output logic [TAG_W-1:0]      held_tag,
  input  logic                  held,
  output logic                  accept,
  output logic                  accept_request,            // a command with a valid die, held or not
  output logic [TAG_W-1:0]      accept_tag,
  // host-tag bank words
  output logic [WORD_W-1:0]     bank_a_word,
  output logic [WORD_W-1:0]     bank_b_word,
  // list append request
  output logic                  append_valid,
  output logic [DIE_W-1:0]      append_die,
  output logic [TAG_W-1:0]      append_tag,
  output logic [CLASS_W-1:0]    append_class,
  // configuration
  input  logic                  read_credit,
  output logic                  config_write,
  output logic                  config_read,
  output logic [ADDRESS_W-1:0]  config_address,
  output logic [DATA_W-1:0]     config_data,
  output logic                  table_read,
  // error events
  output logic                  error_die,
  output logic                  error_tag,
  output logic                  error_kind
);

  // FIELDS
  logic [1:0]         kind;
  logic [CLASS_W-1:0] word_class;
  logic [DIE_W-1:0]   word_die;
  logic [TAG_W-1:0]   word_tag;

  assign kind = fifo_word[KIND_LSB +: 2];
  assign word_class = fifo_word[CLASS_LSB +: CLASS_W];
  assign word_die = fifo_word[DIE_LSB +: DIE_W];
  assign word_tag = fifo_word[TAG_LSB +: TAG_W];
  assign config_address = fifo_word[ADDRESS_LSB +: ADDRESS_W];
  assign config_data = fifo_word[DATA_W-1:0];

  // POP
  // A read leaves the FIFO only with room for its readback word in the dispatch queue.
  assign pop = slot && fifo_valid && (kind != KIND_CFG_RD || read_credit);

  // COMMAND CHECKS
  logic command;
  logic die_ok;

  assign command = pop && kind == KIND_CMD;
  assign die_ok = word_die < DIE_W'(N_DIES);
  assign held_tag = word_tag;
  assign accept_request = command && die_ok;
  assign accept = accept_request && !held;
  assign accept_tag = word_tag;

  // DEADLINE
  // Fixed at acceptance with the target in force; bank B carries it in place of payload bits 47:24.
  logic [TIME_W-1:0] deadline;

  assign deadline = now + TIME_W'(target[word_class]);
  assign bank_a_word = {fifo_word[WORD_W-1:TIME_W], now};
  assign bank_b_word = {fifo_word[WORD_W-1:2*TIME_W], deadline, now};

  assign error_die = command && !die_ok;
  assign error_tag = command && die_ok && held;
  assign error_kind = pop && kind == KIND_READBACK;

  // CONFIGURATION
  assign config_write = pop && kind == KIND_CFG_WR;
  assign config_read = pop && kind == KIND_CFG_RD;
  assign table_read = config_read && config_address[ADDRESS_W-1];

  // APPEND REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    append_die <= word_die;
    append_tag <= word_tag;
    append_class <= word_class;
  end

endmodule
