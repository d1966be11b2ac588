// Held bit and two-bit age of every host tag.
module dau_tag_store import dau_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             epoch,
  // acceptance: held, age 0
  input  logic             set_valid,
  input  logic             set_request,          // set_valid before the held check
  input  logic [TAG_W-1:0] set_tag,
  // admission: released
  input  logic             clear_valid,
  input  logic [TAG_W-1:0] clear_tag,
  // ingress check
  input  logic [TAG_W-1:0] held_tag,
  output logic             held,
  // refill: age after this edge
  input  logic [TAG_W-1:0] age_tag,
  output logic [AGE_W-1:0] age
);

  localparam logic [AGE_W-1:0] AGE_LATE = 2'd2;

  // HELD BITS
  logic [TAGS-1:0] held_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bits <= '0;
    end else begin
      if (clear_valid) begin
        held_bits[clear_tag] <= 1'b0;
      end
      // A request for a held tag sets a bit that is already set, so the held check stays
      // off this path.
      if (set_request) begin
        held_bits[set_tag] <= 1'b1;
      end
    end
  end

  assign held = held_bits[held_tag];

  // AGES
  logic [TAGS-1:0][AGE_W-1:0] ages;
  logic [TAGS-1:0][AGE_W-1:0] ages_next;

  // Free tags step too: their age is written at acceptance before anyone reads it.
  always_comb begin
    ages_next = ages;
    if (epoch) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        ages_next[tag] = (ages[tag] == AGE_LATE) ? AGE_LATE : ages[tag] + AGE_W'(1);
      end
    end
    // Each tag checks its own held bit, which is the held check for the tag requested, so the
    // 256-way held selection stays off the age registers.
    for (int tag = 0; tag < TAGS; tag++) begin
      if (set_request && set_tag == TAG_W'(tag) && !held_bits[tag]) begin
        ages_next[tag] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ages <= ages_next;
  end

  // The read selects from the registered ages and forwards a same-edge acceptance at the end,
  // so the acceptance decision does not pass through the 256-way selection.
  logic [AGE_W-1:0] age_held;

  assign age_held = ages[age_tag];
  assign age = (set_valid && set_tag == age_tag) ? '0
             : (epoch && age_held != AGE_LATE) ? age_held + AGE_W'(1) : age_held;

  // CHECKS
  a_set_free: assert property (@(posedge clk) !set_valid || !held_bits[set_tag]);
  a_set_request: assert property (@(posedge clk) set_valid == (set_request && !held_bits[set_tag]));
  a_clear_held: assert property (@(posedge clk) !clear_valid || held_bits[clear_tag]);

endmodule
