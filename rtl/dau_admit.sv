// Admission register: takes the selected candidate at a slot edge when the dispatch queue grants a credit.
module dau_admit
  import dau_pkg::*;
#(
  parameter int N_DIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic slot,
  input  logic cand_valid,
  input  logic [DIE_W-1:0] cand_die,
  input  logic [TAG_W-1:0] cand_tag,
  input  logic credit,
  output logic adm_valid,
  output logic [DIE_W-1:0] adm_die,
  output logic [TAG_W-1:0] adm_tag,
  output logic [N_DIES-1:0] adm_hot              // adm_valid decoded by die
);

  // A die number below N_DIES sets only the low DIE_USED bits of the index, so the bits above are
  // constant 0 rather than stored: a stored bit that never leaves 0 but has no reset is constant
  // only if it powers up at 0, which a register-by-register equivalence check cannot prove.
  localparam int DIE_USED = (N_DIES > 1) ? $clog2(N_DIES) : 1;

  logic take;
  logic [DIE_USED-1:0] adm_die_used;

  // DECISION
  assign take = slot && cand_valid && credit;

  // PULSE
  // The decoded copy gives every predictor its own register, so no die decoder and no
  // array-wide fan-out sit between the admission and the per-die updates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adm_valid <= 1'b0;
      adm_hot <= '0;
    end else begin
      adm_valid <= take;
      adm_hot <= take ? N_DIES'(1) << cand_die : '0;
    end
  end

  // ADMITTED COMMAND
  always_ff @(posedge clk) begin
    if (take) begin
      adm_die_used <= cand_die[DIE_USED-1:0];
      adm_tag <= cand_tag;
    end
  end

  assign adm_die = DIE_W'(adm_die_used);

  // CHECKS
  a_hot_matches: assert property (@(posedge clk) adm_hot == (adm_valid ? N_DIES'(1) << adm_die : '0));

endmodule
