// BATROUN-DAU top: die occupancy predictor and dispatch admission unit.
module batroun_dau import dau_pkg::*; #(
  parameter int N_DIES = 24
) (
  input  logic              clk_core,
  input  logic              clk_host,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [WORD_W-1:0] cmd_data,
  output logic              dsp_valid,
  input  logic              dsp_ready,
  output logic [WORD_W-1:0] dsp_data,
  input  logic              cpl_valid,
  output logic              cpl_ready,
  input  logic [39:0]       cpl_data
);

  localparam int N_GROUPS = (N_DIES + GROUP - 1) / GROUP;

  // SCAN
  // The chains are stitched after placement; until then the scan ports stay idle.
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // RESETS
  logic rst_core_n;
  logic rst_host_n;

  dau_rst_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  dau_rst_sync u_rst_host (
    .clk        (clk_host),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_host_n)
  );

  // NETS
  // timebase
  logic                                  slot;
  logic                                  epoch;
  logic [TIME_W-1:0]                     now;
  logic [N_GROUPS-1:0][TIME_W-1:0]       now_grp;
  logic [3:0][P_W-1:0]                   target;
  logic                                  now_load;
  logic [TIME_W-1:0]                     now_load_value;
  // command FIFO and ingress
  logic                                  fifo_valid;
  logic [WORD_W-1:0]                     fifo_word;
  logic                                  pop;
  logic [TAG_W-1:0]                      held_tag;
  logic                                  held;
  logic                                  accept;
  logic                                  accept_request;
  logic [TAG_W-1:0]                      accept_tag;
  logic [WORD_W-1:0]                     bank_a_write;
  logic [WORD_W-1:0]                     bank_b_write;
  logic                                  append_valid;
  logic [DIE_W-1:0]                      append_die;
  logic [TAG_W-1:0]                      append_tag;
  logic [CLASS_W-1:0]                    append_class;
  logic                                  config_write;
  logic                                  config_read;
  logic [ADDRESS_W-1:0]                  config_address;
  logic [DATA_W-1:0]                     config_data;
  logic                                  table_read;
  logic                                  error_die;
  logic                                  error_tag;
  logic                                  error_kind;
  // lists and refill
  logic                                  link_write;
  logic [TAG_W-1:0]                      link_tag;
  logic [NP_W-1:0]                       link_word;
  logic                                  start;
  logic [TAG_W-1:0]                      start_tag;
  logic [LT_INDEX_W-1:0]                 start_entry;
  logic [NP_W-1:0]                       next_word0;
  logic [NP_W-1:0]                       next_word1;
  logic [1:0]                            bank_b_kind_unused;
  logic [15:0]                           bank_b_check;
  logic [WORD_W-67:0]                    bank_b_payload_unused;
  logic [TIME_W-1:0]                     bank_b_deadline;
  logic [TIME_W-1:0]                     bank_b_stamp_unused;
  logic [TAG_W-1:0]                      age_tag;
  logic [AGE_W-1:0]                      age;
  logic                                  error_np;
  logic                                  error_link;
  // predictor
  logic                                  load_valid;
  logic [DIE_W-1:0]                      load_die;
  logic [N_DIES-1:0]                     load_hot;
  logic [TAG_W-1:0]                      load_tag;
  logic [CLASS_W-1:0]                    load_class;
  logic [TIME_W-1:0]                     load_deadline;
  logic [P_W-1:0]                        load_p;
  logic [AGE_W-1:0]                      load_age;
  logic                                  trn_valid;
  logic [DIE_W-1:0]                      trn_die;
  logic [N_DIES-1:0]                     trn_hot;
  logic [CLASS_W-1:0]                    trn_class;
  logic [P_W-1:0]                        trn_p;
  logic                                  cor_valid;
  logic [DIE_W-1:0]                      cor_die;
  logic [N_DIES-1:0]                     cor_hot;
  logic [N_DIES-1:0]                     fatal;
  logic [N_DIES-1:0][KEY_W-1:0]          key;
  logic [N_DIES-1:0][KEY_W-1:0]          key_la;
  logic [N_DIES-1:0][TAG_W-1:0]          tag_head;
  logic [N_DIES-1:0][TAG_W-1:0]          tag_next;
  logic [N_DIES-1:0]                     entry_free;
  logic [N_DIES-1:0]                     both_free;
  logic [N_DIES-1:0]                     inflight;
  logic                                  cand_valid;
  logic [DIE_W-1:0]                      cand_die;
  logic [TAG_W-1:0]                      cand_tag;
  logic                                  adm_valid;
  logic [DIE_W-1:0]                      adm_die;
  logic [N_DIES-1:0]                     adm_hot;
  logic [TAG_W-1:0]                      adm_tag;
  // latency table
  logic [LT_ENTRY_W-1:0]                 table_a_word;
  logic                                  train_read;
  logic                                  train_write;
  logic [LT_INDEX_W-1:0]                 train_entry;
  logic [LT_ENTRY_W-1:0]                 train_word;
  logic [LT_ENTRY_W-1:0]                 table_b_word;
  logic [LT_INDEX_W-1:0]                 table_b_entry;
  logic [LT_ENTRY_W-1:0]                 table_written;
  logic                                  swept;
  // completion, configuration and dispatch
  logic [2:0]                            weight;
  logic                                  error_cpl;
  logic                                  completed;
  logic                                  readback_issue;
  logic                                  readback_valid;
  logic [WORD_W-1:0]                     readback_word;
  logic [WORD_W-1:0]                     bank_a_word;
  logic                                  credit;
  logic                                  read_credit;

  // WEST: COMMAND FIFO AND INGRESS
  dau_cmd_fifo u_cmd_fifo (
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .core_ready (swept),
    .out_valid  (fifo_valid),
    .out_word   (fifo_word),
    .pop        (pop)
  );

  dau_ingress #(.N_DIES(N_DIES)) u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .slot           (slot),
    .now            (now),
    .target         (target),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .pop            (pop),
    .held_tag       (held_tag),
    .held           (held),
    .accept         (accept),
    .accept_request (accept_request),
    .accept_tag     (accept_tag),
    .bank_a_word    (bank_a_write),
    .bank_b_word    (bank_b_write),
    .append_valid   (append_valid),
    .append_die     (append_die),
    .append_tag     (append_tag),
    .append_class   (append_class),
    .read_credit    (read_credit),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_data    (config_data),
    .table_read     (table_read),
    .error_die      (error_die),
    .error_tag      (error_tag),
    .error_kind     (error_kind)
  );

  dau_tag_store u_tag_store (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .epoch       (epoch),
    .set_valid   (accept),
    .set_request (accept_request),
    .set_tag     (accept_tag),
    .clear_valid (adm_valid),
    .clear_tag   (adm_tag),
    .held_tag    (held_tag),
    .held        (held),
    .age_tag     (age_tag),
    .age         (age)
  );

  dau_cfg #(.N_DIES(N_DIES)) u_cfg (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .now            (now),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_data    (config_data),
    .target         (target),
    .weight         (weight),
    .now_load       (now_load),
    .now_load_value (now_load_value),
    .error_die      (error_die),
    .error_tag      (error_tag),
    .error_kind     (error_kind),
    .error_cpl      (error_cpl),
    .error_np       (error_np),
    .error_link     (error_link),
    .admitted       (adm_valid),
    .completed      (completed),
    .fatal          (fatal),
    .table_word     (table_a_word),
    .readback_issue (readback_issue),
    .readback_valid (readback_valid),
    .readback_word  (readback_word)
  );

  // MEMORIES
  dau_ht_bank #(.BANK_B(1'b0)) u_bank_a (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .slot       (slot),
    .write      (accept),
    .write_tag  (accept_tag),
    .write_word (bank_a_write),
    .read       (adm_valid),
    .read_tag   (adm_tag),
    .read_word  (bank_a_word)
  );

  dau_ht_bank #(.BANK_B(1'b1)) u_bank_b (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .slot       (slot),
    .write      (accept),
    .write_tag  (accept_tag),
    .write_word (bank_b_write),
    .read       (start),
    .read_tag   (start_tag),
    .read_word  ({bank_b_kind_unused, bank_b_check, bank_b_payload_unused, bank_b_deadline, bank_b_stamp_unused})
  );

  dau_np_store u_np (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .write      (link_write),
    .write_tag  (link_tag),
    .write_word (link_word),
    .read       (start),
    .read_tag   (start_tag),
    .read_word0 (next_word0),
    .read_word1 (next_word1)
  );

  dau_ltable u_ltable (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .refill_read  (start),
    .refill_entry (start_entry),
    .config_read  (table_read),
    .config_entry (config_address[LT_INDEX_W-1:0]),
    .a_word       (table_a_word),
    .train_read   (train_read),
    .train_write  (train_write),
    .train_entry  (train_entry),
    .train_word   (train_word),
    .b_word       (table_b_word),
    .b_entry_q    (table_b_entry),
    .b_written    (table_written),
    .swept        (swept)
  );

  // LISTS AND REFILL
  dau_refill #(.N_DIES(N_DIES)) u_refill (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .slot         (slot),
    .append_valid (append_valid),
    .append_die   (append_die),
    .append_tag   (append_tag),
    .append_class (append_class),
    .entry_free   (entry_free),
    .both_free    (both_free),
    .link_write   (link_write),
    .link_tag     (link_tag),
    .link_word    (link_word),
    .start        (start),
    .start_tag    (start_tag),
    .start_entry  (start_entry),
    .next_word0   (next_word0),
    .next_word1   (next_word1),
    .bank_check   (bank_b_check),
    .bank_deadline (bank_b_deadline),
    .table_word   (table_a_word),
    .trn_valid    (trn_valid),
    .trn_die      (trn_die),
    .trn_class    (trn_class),
    .trn_p        (trn_p),
    .age_tag      (age_tag),
    .age          (age),
    .load_valid   (load_valid),
    .load_die     (load_die),
    .load_hot     (load_hot),
    .load_tag     (load_tag),
    .load_class   (load_class),
    .load_deadline (load_deadline),
    .load_p       (load_p),
    .load_age     (load_age),
    .fatal        (fatal),
    .error_np     (error_np),
    .error_link   (error_link)
  );

  // CENTRE: SCHEDULER CORE
  dau_timebase #(.N_GROUPS(N_GROUPS)) u_timebase (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .now_load       (now_load),
    .now_load_value (now_load_value),
    .now            (now),
    .slot           (slot),
    .epoch          (epoch),
    .now_grp        (now_grp)
  );

  dau_pred_array #(.N_DIES(N_DIES)) u_pred_array (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .slot       (slot),
    .epoch      (epoch),
    .now_grp    (now_grp),
    .adm_valid  (adm_valid),
    .adm_die    (adm_die),
    .adm_hot    (adm_hot),
    .cor_valid  (cor_valid),
    .cor_die    (cor_die),
    .cor_hot    (cor_hot),
    .load_valid (load_valid),
    .load_die   (load_die),
    .load_hot   (load_hot),
    .load_tag   (load_tag),
    .load_class (load_class),
    .load_deadline (load_deadline),
    .load_p     (load_p),
    .load_age   (load_age),
    .trn_valid  (trn_valid),
    .trn_die    (trn_die),
    .trn_hot    (trn_hot),
    .trn_class  (trn_class),
    .trn_p      (trn_p),
    .fatal      (fatal),
    .key        (key),
    .key_la     (key_la),
    .tag_head   (tag_head),
    .tag_next   (tag_next),
    .entry_free (entry_free),
    .both_free  (both_free),
    .inflight   (inflight)
  );

  dau_select #(.N_DIES(N_DIES)) u_select (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .key        (key),
    .key_la     (key_la),
    .tag_head   (tag_head),
    .tag_next   (tag_next),
    .adm_valid  (adm_valid),
    .adm_die    (adm_die),
    .adm_hot    (adm_hot),
    .cand_valid (cand_valid),
    .cand_die   (cand_die),
    .cand_tag   (cand_tag)
  );

  dau_admit #(.N_DIES(N_DIES)) u_admit (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .slot       (slot),
    .cand_valid (cand_valid),
    .cand_die   (cand_die),
    .cand_tag   (cand_tag),
    .credit     (credit),
    .adm_valid  (adm_valid),
    .adm_die    (adm_die),
    .adm_tag    (adm_tag),
    .adm_hot    (adm_hot)
  );

  // EAST: COMPLETION AND DISPATCH
  dau_cpl #(.N_DIES(N_DIES)) u_cpl (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .slot          (slot),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .swept         (swept),
    .inflight      (inflight),
    .weight        (weight),
    .cor_valid     (cor_valid),
    .cor_die       (cor_die),
    .cor_hot       (cor_hot),
    .train_read    (train_read),
    .train_write   (train_write),
    .train_entry   (train_entry),
    .train_word    (train_word),
    .table_word    (table_b_word),
    .table_entry   (table_b_entry),
    .table_written (table_written),
    .trn_valid     (trn_valid),
    .trn_die       (trn_die),
    .trn_hot       (trn_hot),
    .trn_class     (trn_class),
    .trn_p         (trn_p),
    .error_cpl     (error_cpl),
    .completed     (completed)
  );

  dau_dispatch u_dispatch (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .adm_valid      (adm_valid),
    .bank_word      (bank_a_word),
    .readback_issue (readback_issue),
    .readback_valid (readback_valid),
    .readback_word  (readback_word),
    .credit         (credit),
    .read_credit    (read_credit),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_data       (dsp_data)
  );

endmodule
