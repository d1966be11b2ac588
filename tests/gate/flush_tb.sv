// Scan flush of the gate-level netlist: every chain shifts a marker and a 0011 pattern end to end.
`timescale 1ns/1ps

module flush_tb;

  // CHAINS
  // flush_chains.svh is written for each netlist from its stitch list:
  // N_CHAINS, MAX_LENGTH, expected_length(), and one arrival probe per flop.
  localparam integer PERIOD = 40;  // ns, shift period of the interface
  localparam integer STROBE = 15;  // ns into the cycle, before the rising edge at PERIOD / 2
  localparam integer MARGIN = 16;  // cycles past the longest expected chain

  `include "flush_chains.svh"

  // The stream: FILL zeros clear every flop of X, the marker enters chain c
  // at cycle FILL + c, then one 0 and PATTERN bits of 0011 shifted by c
  // cycles, so that two chains crossed at the ports differ in length and phase.
  localparam integer FILL = MAX_LENGTH + MARGIN;
  localparam integer PATTERN = MAX_LENGTH;
  localparam integer TOTAL = FILL + N_CHAINS + 2 + PATTERN + MAX_LENGTH + MARGIN;
  localparam integer REPORTED = 5;  // misplaced flops listed per chain

  // DESIGN UNDER TEST
  logic clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  wire cmd_ready, cpl_ready, dsp_valid;
  wire [127:0] dsp_data;

  batroun_dau dut (
    .clk_core  (clk),
    .clk_host  (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cmd_valid (1'b0),
    .cmd_ready (cmd_ready),
    .cmd_data  (128'd0),
    .dsp_valid (dsp_valid),
    .dsp_ready (1'b0),
    .dsp_data  (dsp_data),
    .cpl_valid (1'b0),
    .cpl_ready (cpl_ready),
    .cpl_data  (40'd0)
  );

  // STIMULUS
  function automatic logic stream(input integer chain, input integer cycle);
    integer start;
    start = FILL + chain;
    if (cycle < start) stream = 1'b0;
    else if (cycle == start) stream = 1'b1;
    else if (cycle == start + 1) stream = 1'b0;
    else if (cycle <= start + 1 + PATTERN) stream = ((cycle - start - 2 + chain) >> 1) & 1;
    else stream = 1'b0;
  endfunction

  // Observed scan_out, one bit per chain and cycle, and the shift count at
  // which the marker reached each flop (arrival, -1 until it does).
  logic observed [0:N_CHAINS * TOTAL - 1];
  integer arrival [0:N_CHAINS * MAX_LENGTH - 1];
  integer edges;

  task automatic arrive(input integer chain, input integer position);
    if (edges > FILL + chain && arrival[chain * MAX_LENGTH + position] < 0)
      arrival[chain * MAX_LENGTH + position] = edges - 1 - (FILL + chain);
  endtask

  // SHIFT
  // Tester cycle: scan_in changes at 0, scan_out is strobed at STROBE, both
  // clocks rise at PERIOD / 2. rst_n = 1, test_mode = 1, scan_en = 1 throughout.
  integer cycle, c, i;
  initial begin
    clk = 1'b0;
    edges = 0;
    for (i = 0; i < N_CHAINS * MAX_LENGTH; i = i + 1) arrival[i] = -1;
    for (cycle = 0; cycle < TOTAL; cycle = cycle + 1) begin
      for (c = 0; c < N_CHAINS; c = c + 1) scan_in[c] = stream(c, cycle);
      #(STROBE);
      for (c = 0; c < N_CHAINS; c = c + 1) observed[c * TOTAL + cycle] = scan_out[c];
      #(PERIOD / 2 - STROBE);
      edges = edges + 1;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end
    judge();
    $finish;
  end

  // CHECKS
  // Per chain, each against the scan requirements:
  //   LENGTH   the marker crosses the chain in exactly its stitched number of shifts;
  //   PATTERN  the bits behind the marker leave scan_out intact and in order;
  //   ORDER    the marker reaches the flop at stitch position p on shift p.
  task automatic judge();
    integer chain, start, length, k, errors, misplaced, failed, listed;
    logic bit_out;
    failed = 0;
    for (chain = 0; chain < N_CHAINS; chain = chain + 1) begin
      start = FILL + chain;
      length = -1;
      bit_out = 1'b0;
      // LENGTH: the first non-zero strobe after the marker entered.
      for (k = start + 1; k < TOTAL && length < 0; k = k + 1) begin
        bit_out = observed[chain * TOTAL + k];
        if (bit_out !== 1'b0) length = k - start;
      end
      if (bit_out !== 1'b1) length = -1;  // no marker: X, Z or nothing but zeros
      // PATTERN: every bit from the marker on, as long as the stream lasts.
      errors = 0;
      if (length < 0 || bit_out !== 1'b1) errors = PATTERN + 2;
      else
        for (k = 0; k < PATTERN + 2 + MARGIN; k = k + 1)
          if (start + length + k >= TOTAL || observed[chain * TOTAL + start + length + k] !== stream(chain, start + k))
            errors = errors + 1;
      // ORDER
      misplaced = 0;
      listed = 0;
      for (k = 0; k < expected_length(chain); k = k + 1)
        if (arrival[chain * MAX_LENGTH + k] != k) begin
          misplaced = misplaced + 1;
          if (listed < REPORTED) begin
            $display("MISPLACED chain=%0d position=%0d arrival=%0d", chain, k, arrival[chain * MAX_LENGTH + k]);
            listed = listed + 1;
          end
        end
      if (length != expected_length(chain) || errors != 0 || misplaced != 0) failed = failed + 1;
      $display("CHAIN chain=%0d expected=%0d measured=%0d first=%b pattern_errors=%0d misplaced=%0d result=%s",
               chain, expected_length(chain), length, bit_out, errors, misplaced,
               (length == expected_length(chain) && errors == 0 && misplaced == 0) ? "PASS" : "FAIL");
    end
    $display("FLUSH chains=%0d failed=%0d cycles=%0d result=%s", N_CHAINS, failed, TOTAL, failed == 0 ? "PASS" : "FAIL");
  endtask

endmodule
