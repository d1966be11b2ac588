// One host-tag bank: the descriptor in two single-port 256x64 macros, written at odd edges, read at even edges.
module dau_ht_bank import dau_pkg::*; #(
  parameter bit BANK_B = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              slot,                 // high in cycles ending at even edges
  // write request (even edge)
  input  logic              write,
  input  logic [TAG_W-1:0]  write_tag,
  input  logic [WORD_W-1:0] write_word,
  // read request (odd edge)
  input  logic              read,
  input  logic [TAG_W-1:0]  read_tag,
  // captured read data
  output logic [WORD_W-1:0] read_word
);

  localparam int HALF_W = WORD_W / 2;

  // PORT REGISTERS
  logic              enable_q;
  logic              write_q;
  logic              read_q;
  logic [TAG_W-1:0]  tag_q;
  logic [WORD_W-1:0] word_q;
  logic [WORD_W-1:0] macro_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= write || read;
      write_q <= write;
      read_q <= read;
    end
  end

  // Write data loads every edge: the macro only takes it with a write. Writes come in cycles
  // ending at even edges and reads in the others, so the phase picks the address and the late
  // acceptance decision stays off the address register.
  always_ff @(posedge clk) begin
    tag_q <= slot ? write_tag : read_tag;
    word_q <= write_word;
  end

  // MACROS
  // The floorplan finds the macros by name, so each bank names its own pair.
  if (BANK_B) begin : g_macros
    RM_IHPSG13_1P_256x64_c2_bm_bist u_ht2 (
      .A_CLK       (clk),
      .A_MEN       (enable_q),
      .A_WEN       (write_q),
      .A_REN       (read_q),
      .A_ADDR      (tag_q),
      .A_DIN       (word_q[HALF_W-1:0]),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_out[HALF_W-1:0]),
      .A_BM        ({HALF_W{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({TAG_W{1'b0}}),
      .A_BIST_DIN  ({HALF_W{1'b0}}),
      .A_BIST_BM   ({HALF_W{1'b0}})
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_ht3 (
      .A_CLK       (clk),
      .A_MEN       (enable_q),
      .A_WEN       (write_q),
      .A_REN       (read_q),
      .A_ADDR      (tag_q),
      .A_DIN       (word_q[WORD_W-1:HALF_W]),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_out[WORD_W-1:HALF_W]),
      .A_BM        ({HALF_W{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({TAG_W{1'b0}}),
      .A_BIST_DIN  ({HALF_W{1'b0}}),
      .A_BIST_BM   ({HALF_W{1'b0}})
    );
  end else begin : g_macros
    RM_IHPSG13_1P_256x64_c2_bm_bist u_ht0 (
      .A_CLK       (clk),
      .A_MEN       (enable_q),
      .A_WEN       (write_q),
      .A_REN       (read_q),
      .A_ADDR      (tag_q),
      .A_DIN       (word_q[HALF_W-1:0]),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_out[HALF_W-1:0]),
      .A_BM        ({HALF_W{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({TAG_W{1'b0}}),
      .A_BIST_DIN  ({HALF_W{1'b0}}),
      .A_BIST_BM   ({HALF_W{1'b0}})
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist u_ht1 (
      .A_CLK       (clk),
      .A_MEN       (enable_q),
      .A_WEN       (write_q),
      .A_REN       (read_q),
      .A_ADDR      (tag_q),
      .A_DIN       (word_q[WORD_W-1:HALF_W]),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_out[WORD_W-1:HALF_W]),
      .A_BM        ({HALF_W{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({TAG_W{1'b0}}),
      .A_BIST_DIN  ({HALF_W{1'b0}}),
      .A_BIST_BM   ({HALF_W{1'b0}})
    );
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    read_word <= macro_out;
  end

  // CHECKS
  a_one_access: assert property (@(posedge clk) !(write && read));
  a_write_phase: assert property (@(posedge clk) !write || slot);
  a_read_phase: assert property (@(posedge clk) !read || !slot);

endmodule
