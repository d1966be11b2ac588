// Selection tree: the best key of each group of eight dies and the admitted die's look-ahead key registered, then the best of them.
module dau_select
  import dau_pkg::*;
#(
  parameter int N_DIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N_DIES-1:0][KEY_W-1:0] key,
  input  logic [N_DIES-1:0][KEY_W-1:0] key_la,
  input  logic [N_DIES-1:0][TAG_W-1:0] tag_head,
  input  logic [N_DIES-1:0][TAG_W-1:0] tag_next,
  input  logic adm_valid,
  input  logic [DIE_W-1:0] adm_die,
  input  logic [N_DIES-1:0] adm_hot,
  output logic cand_valid,
  output logic [DIE_W-1:0] cand_die,
  output logic [TAG_W-1:0] cand_tag
);

  localparam int N_GROUPS = (N_DIES + GROUP - 1) / GROUP;
  localparam int INDEX_W = $clog2(GROUP);
  localparam int N_FINAL = N_GROUPS + 1;        // group winners and the look-ahead candidate
  localparam int FINAL_LEAVES = 1 << $clog2(N_FINAL);
  localparam int RANK_W = KEY_W + DIE_W;        // key, then the lower die on equal keys
  localparam int DIE_USED = (N_DIES > 1) ? $clog2(N_DIES) : 1;  // index bits a die number sets

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [TAG_W-1:0] tag;
    logic [INDEX_W-1:0] index;
  } leaf_t;

  typedef struct packed {
    logic [RANK_W-1:0] rank;
    logic [TAG_W-1:0] tag;
  } final_t;

  // Best of GROUP leaves: every pair of leaves compared at once, then the winner picked by AND-OR
  // on the one-hot result. A tree of pairs takes two compare-and-select levels, each with a
  // 34-bit select fanned out behind it; this takes one compare level and one select. Equal keys
  // go to the lower index: a leaf wins over a lower one only with a larger key.
  function automatic leaf_t group_best(input leaf_t [GROUP-1:0] leaf);
    logic [GROUP-1:0][GROUP-1:0] ahead;
    logic [GROUP-1:0] wins;
    leaf_t best;
    ahead = '0;
    for (int i = 0; i < GROUP; i++) begin
      for (int j = i + 1; j < GROUP; j++) begin
        ahead[i][j] = leaf[i].key >= leaf[j].key;
      end
    end
    best = '0;
    for (int i = 0; i < GROUP; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < GROUP; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && !ahead[j][i];
        end else if (j > i) begin
          wins[i] = wins[i] && ahead[i][j];
        end
      end
      best = best | (wins[i] ? leaf[i] : '0);
    end
    return best;
  endfunction

  // Best of the final candidates, by the same method on the rank.
  function automatic final_t final_best(input final_t [FINAL_LEAVES-1:0] leaf);
    logic [FINAL_LEAVES-1:0][FINAL_LEAVES-1:0] ahead;
    logic [FINAL_LEAVES-1:0] wins;
    final_t best;
    ahead = '0;
    for (int i = 0; i < FINAL_LEAVES; i++) begin
      for (int j = i + 1; j < FINAL_LEAVES; j++) begin
        ahead[i][j] = leaf[i].rank >= leaf[j].rank;
      end
    end
    best = '0;
    for (int i = 0; i < FINAL_LEAVES; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < FINAL_LEAVES; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && !ahead[j][i];
        end else if (j > i) begin
          wins[i] = wins[i] && ahead[i][j];
        end
      end
      best = best | (wins[i] ? leaf[i] : '0);
    end
    return best;
  endfunction

  logic [N_GROUPS-1:0][KEY_W-1:0] stage_key;
  logic [N_GROUPS-1:0][INDEX_W-1:0] stage_index;
  logic [N_GROUPS-1:0][TAG_W-1:0] stage_tag;
  logic [KEY_W-1:0] lookahead_key;
  logic [DIE_USED-1:0] lookahead_die;
  logic [TAG_W-1:0] lookahead_tag;
  logic [N_DIES-1:0][KEY_W + TAG_W - 1:0] lookahead_source;
  logic [KEY_W + TAG_W - 1:0] lookahead_word;
  final_t [FINAL_LEAVES-1:0] final_leaf;
  final_t winner;

  // STAGE 1: GROUP WINNERS
  // The die admitted at the last slot edge leaves its group, since its head is on the way to
  // dispatch; its look-ahead key competes in a register of its own below. Clearing the valid bit
  // is enough: an invalid key loses to every valid one. This keeps the 34-bit substitution
  // multiplexer off every leaf: one selection by adm_die serves the whole array. The decoded
  // admission register gives each leaf its own bit, so the mask is one gate.
  for (genvar g = 0; g < N_GROUPS; g++) begin : gen_group
    leaf_t [GROUP-1:0] leaf;
    leaf_t best;

    for (genvar l = 0; l < GROUP; l++) begin : gen_leaf
      localparam int DIE = g * GROUP + l;
      if (DIE < N_DIES) begin : gen_die
        logic admitted;
        assign admitted = adm_hot[DIE];
        assign leaf[l].key = {key[DIE][KEY_W-1] && !admitted, key[DIE][KEY_W-2:0]};
        assign leaf[l].tag = tag_head[DIE];
        assign leaf[l].index = INDEX_W'(l);
      end else begin : gen_pad
        assign leaf[l] = '0;
      end
    end

    assign best = group_best(leaf);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_key[g] <= '0;
      end else begin
        stage_key[g] <= best.key;
      end
    end

    always_ff @(posedge clk) begin
      stage_index[g] <= best.index;
      stage_tag[g] <= best.tag;
    end
  end

  // STAGE 1: LOOK-AHEAD CANDIDATE
  // the admitted die with its look-ahead key and next tag, zero without an admission
  for (genvar d = 0; d < N_DIES; d++) begin : gen_source
    assign lookahead_source[d] = {key_la[d], tag_next[d]};
  end

  // The die number picks the word by a tree of 4-way selections.
  always_comb begin
    logic [(1 << DIE_W) - 1:0][KEY_W + TAG_W - 1:0] level;
    level = '0;
    for (int d = 0; d < N_DIES; d++) begin
      level[d] = lookahead_source[d];
    end
    for (int step = 0; step < DIE_W / 2; step++) begin
      for (int i = 0; i < (1 << (DIE_W - 2 * step - 2)); i++) begin
        level[i] = level[4 * i + int'(adm_die[2 * step +: 2])];
      end
    end
    lookahead_word = level[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookahead_key <= '0;
    end else begin
      lookahead_key <= adm_valid ? lookahead_word[KEY_W + TAG_W - 1:TAG_W] : '0;
    end
  end

  // The look-ahead die keeps only the index bits that a die number sets: a register bit that
  // never leaves 0 has no reset and is constant only if it powers up at 0, which a
  // register-by-register equivalence check cannot prove.
  always_ff @(posedge clk) begin
    lookahead_die <= adm_die[DIE_USED-1:0];
    lookahead_tag <= lookahead_word[TAG_W-1:0];
  end

  // STAGE 2
  // Combinational over the registered candidates; the admission register is the stage register.
  // The rank appends the inverted die number, so equal keys go to the lower die whichever
  // register holds them.
  for (genvar c = 0; c < FINAL_LEAVES; c++) begin : gen_final_leaf
    if (c < N_GROUPS) begin : gen_group_winner
      assign final_leaf[c].rank = {stage_key[c], ~(DIE_W'(c * GROUP) | DIE_W'(stage_index[c]))};
      assign final_leaf[c].tag = stage_tag[c];
    end else if (c == N_GROUPS) begin : gen_lookahead
      assign final_leaf[c].rank = {lookahead_key, ~DIE_W'(lookahead_die)};
      assign final_leaf[c].tag = lookahead_tag;
    end else begin : gen_pad
      assign final_leaf[c] = '0;
    end
  end

  assign winner = final_best(final_leaf);
  assign cand_valid = winner.rank[RANK_W-1];
  assign cand_die = ~winner.rank[DIE_W-1:0];
  assign cand_tag = winner.tag;

  // INTERFACE RULES
  assert property (@(posedge clk) adm_hot == (adm_valid ? N_DIES'(1) << adm_die : '0))
    else $error("decoded admission differs from the admitted die");

endmodule
