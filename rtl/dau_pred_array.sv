// Predictor array: one occupancy predictor per die, fed by its group's copy of the timestamp.
module dau_pred_array
  import dau_pkg::*;
#(
  parameter int N_DIES = 32,
  localparam int N_GROUPS = (N_DIES + GROUP - 1) / GROUP
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic slot,
  input  logic epoch,
  input  logic [N_GROUPS-1:0][TIME_W-1:0] now_grp,  // ~now of this cycle
  input  logic adm_valid,
  input  logic [DIE_W-1:0] adm_die,
  input  logic [N_DIES-1:0] adm_hot,
  input  logic cor_valid,
  input  logic [DIE_W-1:0] cor_die,
  input  logic [N_DIES-1:0] cor_hot,
  input  logic load_valid,
  input  logic [DIE_W-1:0] load_die,
  input  logic [N_DIES-1:0] load_hot,
  input  logic [TAG_W-1:0] load_tag,
  input  logic [CLASS_W-1:0] load_class,
  input  logic [TIME_W-1:0] load_deadline,
  input  logic [P_W-1:0] load_p,
  input  logic [AGE_W-1:0] load_age,
  input  logic trn_valid,
  input  logic [DIE_W-1:0] trn_die,
  input  logic [N_DIES-1:0] trn_hot,
  input  logic [CLASS_W-1:0] trn_class,
  input  logic [P_W-1:0] trn_p,
  input  logic [N_DIES-1:0] fatal,
  output logic [N_DIES-1:0][KEY_W-1:0] key,
  output logic [N_DIES-1:0][KEY_W-1:0] key_la,
  output logic [N_DIES-1:0][TAG_W-1:0] tag_head,
  output logic [N_DIES-1:0][TAG_W-1:0] tag_next,
  output logic [N_DIES-1:0] entry_free,
  output logic [N_DIES-1:0] both_free,
  output logic [N_DIES-1:0] inflight
);

  // PREDICTORS
  for (genvar d = 0; d < N_DIES; d++) begin : gen_die
    dau_predictor u_predictor (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .epoch         (epoch),
      .now_not       (now_grp[d / GROUP]),
      .admit         (adm_hot[d]),
      .correct       (cor_hot[d]),
      .load          (load_hot[d]),
      .load_tag      (load_tag),
      .load_class    (load_class),
      .load_deadline (load_deadline),
      .load_p        (load_p),
      .load_age      (load_age),
      .train         (trn_hot[d]),
      .train_class   (trn_class),
      .train_p       (trn_p),
      .fatal         (fatal[d]),
      .key           (key[d]),
      .key_la        (key_la[d]),
      .tag_head      (tag_head[d]),
      .tag_next      (tag_next[d]),
      .entry_free    (entry_free[d]),
      .both_free     (both_free[d]),
      .inflight      (inflight[d])
    );
  end

  // INTERFACE RULES
  // Admissions and corrections land at odd edges only, in cycles with slot low. No reset
  // qualifier: every pulse checked comes from a register that is zero while reset is held.
  assert property (@(posedge clk) !(adm_valid && slot))
    else $error("admission pulse in a cycle ending at an even edge");

  assert property (@(posedge clk) !(cor_valid && slot))
    else $error("correction pulse in a cycle ending at an even edge");

  assert property (@(posedge clk) !adm_valid || adm_die < DIE_W'(N_DIES))
    else $error("admission of a die out of range");

  assert property (@(posedge clk) !cor_valid || cor_die < DIE_W'(N_DIES))
    else $error("correction of a die out of range");

  assert property (@(posedge clk) !load_valid || load_die < DIE_W'(N_DIES))
    else $error("load of a die out of range");

  assert property (@(posedge clk) !trn_valid || trn_die < DIE_W'(N_DIES))
    else $error("training of a die out of range");

endmodule
