// Completion intake: correction pulse to the predictor and training of the latency table.
module dau_cpl import dau_pkg::*; #(
  parameter int N_DIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot,
  // completion port
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [39:0]           cpl_data,
  // state
  input  logic                  swept,
  input  logic [N_DIES-1:0]     inflight,
  input  logic [2:0]            weight,
  // correction
  output logic                  cor_valid,
  output logic [DIE_W-1:0]      cor_die,
  output logic [N_DIES-1:0]     cor_hot,                 // cor_valid decoded by die
  // latency table port B
  output logic                  train_read,
  output logic                  train_write,
  output logic [LT_INDEX_W-1:0] train_entry,
  output logic [LT_ENTRY_W-1:0] train_word,
  input  logic [LT_ENTRY_W-1:0] table_word,
  input  logic [LT_INDEX_W-1:0] table_entry,
  input  logic [LT_ENTRY_W-1:0] table_written,
  // training broadcast
  output logic                  trn_valid,
  output logic [DIE_W-1:0]      trn_die,
  output logic [N_DIES-1:0]     trn_hot,                 // trn_valid decoded by die
  output logic [CLASS_W-1:0]    trn_class,
  output logic [P_W-1:0]        trn_p,
  // events
  output logic                  error_cpl,
  output logic                  completed
);

  // PINS
  // Ready is offered only in cycles ending at odd edges: one completion per slot, at a fixed phase.
  logic        in_valid;
  logic        in_ready;
  logic [39:8] in_data;
  logic        in_no_train;
  logic [7:1]  reserved_unused;
  logic        accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      in_valid <= cpl_valid;
      in_ready <= cpl_ready;
      cpl_ready <= slot && swept;
    end
  end

  // Flag bits 7:1 are reserved and take no flop.
  always_ff @(posedge clk) begin
    in_data <= cpl_data[39:8];
    in_no_train <= cpl_data[0];
  end

  assign reserved_unused = cpl_data[7:1];

  assign accepted = in_valid && in_ready;

  // FIELDS
  logic [DIE_W-1:0]   in_die;
  logic [CLASS_W-1:0] in_class;
  logic [TIME_W-1:0]  in_time;
  logic [63:0]        inflight_all;
  logic               in_ok;
  logic [21:0]        in_units;
  logic [LT_W-1:0]    in_mu;

  assign in_die = in_data[39:34];
  assign in_class = in_data[33:32];
  assign in_time = in_data[31:8];
  assign inflight_all = 64'(inflight);
  assign in_ok = accepted && inflight_all[in_die];
  assign error_cpl = accepted && !inflight_all[in_die];
  assign completed = in_ok;

  // measured time in table units
  assign in_units = in_class[1] ? 22'(in_time >> LT_SHIFT_SLOW) : 22'(in_time >> LT_SHIFT_FAST);
  assign in_mu = (in_units[21:LT_W] != '0) ? '1 : in_units[LT_W-1:0];

  // DECODE (C+1)
  logic                  decode_train;
  logic [LT_INDEX_W-1:0] decode_entry;
  logic [LT_W-1:0]       decode_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_hot <= '0;
      decode_train <= 1'b0;
    end else begin
      cor_valid <= in_ok;
      cor_hot <= in_ok ? N_DIES'(1) << in_die : '0;
      decode_train <= train_read;
    end
  end

  always_ff @(posedge clk) begin
    decode_entry <= {in_die, in_class};
    decode_mu <= in_mu;
  end

  assign cor_die = decode_entry[LT_INDEX_W-1:CLASS_W];
  assign train_read = in_ok && !in_no_train;

  // UPDATE STAGE (C+2 to C+4)
  // The two updates before this one reach the table after this read, one at C+3 and one at C+5;
  // the flags name the newer of them that holds this entry.
  logic                  update_valid;
  logic [LT_INDEX_W-1:0] update_entry;
  logic [LT_W-1:0]       update_mu;
  logic                  forward_near;
  logic                  forward_far;
  logic                  result_valid;
  logic [LT_INDEX_W-1:0] result_entry;
  logic [LT_ENTRY_W-1:0] result_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (!slot) begin
      update_valid <= decode_train;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot) begin
      update_entry <= decode_entry;
      update_mu <= decode_mu;
      forward_near <= update_valid && decode_entry == update_entry;
      forward_far <= result_valid && decode_entry == result_entry;
    end
  end

  // DIFFERENCES (C+3 to C+4)
  logic [LT_ENTRY_W-1:0] old_word;
  logic [LT_W-1:0]       old_mean;
  logic [LT_W-1:0]       old_dev;
  logic [LT_W:0]         rise;
  logic [LT_W:0]         dev_rise;
  logic [LT_W:0]         dev_fall;

  assign old_word = forward_near ? result_word : (forward_far ? table_written : table_word);
  assign old_mean = old_word[LT_ENTRY_W-1:LT_W];
  assign old_dev = old_word[LT_W-1:0];

  // |mu - mean| - dev comes from two three-operand sums chosen by the sign of mu - mean.
  assign rise = {1'b0, update_mu} - {1'b0, old_mean};
  assign dev_rise = {1'b0, update_mu} - {1'b0, old_mean} - {1'b0, old_dev};
  assign dev_fall = {1'b0, old_mean} - {1'b0, update_mu} - {1'b0, old_dev};

  // DIFFERENCE STAGE (odd edge C+4)
  logic                  delta_valid;
  logic [LT_INDEX_W-1:0] delta_entry;
  logic [LT_W-1:0]       delta_mean;
  logic [LT_W-1:0]       delta_dev;
  logic [LT_W:0]         delta_rise;
  logic [LT_W:0]         delta_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= update_valid && !slot;
    end
  end

  always_ff @(posedge clk) begin
    delta_entry <= update_entry;
    delta_mean <= old_mean;
    delta_dev <= old_dev;
    delta_rise <= rise;
    delta_change <= rise[LT_W] ? dev_fall : dev_rise;
  end

  // STEPS (C+4 to C+5)
  // Each result lies between its old value and its target, so it needs no limiting.
  logic signed [LT_W:0] mean_step;
  logic signed [LT_W:0] dev_step;
  logic [LT_W:0]        mean_new;
  logic [LT_W:0]        dev_new;

  assign mean_step = $signed(delta_rise) >>> weight;
  assign dev_step = $signed(delta_change) >>> weight;
  assign mean_new = {1'b0, delta_mean} + mean_step;
  assign dev_new = {1'b0, delta_dev} + dev_step;

  // RESULT STAGE (even edge C+5)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_entry <= delta_entry;
    result_word <= {mean_new[LT_W-1:0], dev_new[LT_W-1:0]};
  end

  // TABLE WRITE (C+6)
  assign train_write = result_valid;
  assign train_entry = train_write ? result_entry : {in_die, in_class};
  assign train_word = result_word;

  // BROADCAST (C+7)
  logic written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      trn_valid <= 1'b0;
      trn_hot <= '0;
    end else begin
      written <= train_write;
      trn_valid <= written;
      trn_hot <= written ? N_DIES'(1) << table_entry[LT_INDEX_W-1:CLASS_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    trn_die <= table_entry[LT_INDEX_W-1:CLASS_W];
    trn_class <= table_entry[CLASS_W-1:0];
    trn_p <= lt_predict(table_written, table_entry[1]);
  end

  // CHECKS
  a_mean_in_range: assert property (@(posedge clk) !delta_valid || !mean_new[LT_W]);
  a_dev_in_range: assert property (@(posedge clk) !delta_valid || !dev_new[LT_W]);
  a_write_phase: assert property (@(posedge clk) !train_write || !slot);
  a_cor_hot: assert property (@(posedge clk) cor_hot == (cor_valid ? N_DIES'(1) << cor_die : '0));
  a_trn_hot: assert property (@(posedge clk) trn_hot == (trn_valid ? N_DIES'(1) << trn_die : '0));

endmodule
