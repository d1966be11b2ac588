// Four-state reset check of the gate-level netlist: control outputs are known and at their reset values.
`timescale 1ns/1ps

module xcheck_tb;

  // TIMING
  // Clocks as the interface gives them; rst_n low for RESET_NS with both
  // clocks running, released between clock edges.
  localparam real CORE_PERIOD = 7.5;   // ns, clk_core 133.3 MHz
  localparam real HOST_PERIOD = 8.0;   // ns, clk_host 125 MHz, asynchronous
  localparam real HOST_PHASE = 1.3;    // ns, offset of clk_host against clk_core
  localparam real RESET_NS = 24.0;     // ns, at least 16 ns by the interface
  localparam integer SYNC_EDGES = 2;   // a domain leaves reset two of its own edges after rst_n rises
  localparam integer TABLE_CYCLES = 260;  // clk_core cycles of the latency-table write after reset
  localparam integer LOW_CYCLES = TABLE_CYCLES - 4;  // ready must be low at least this long
  localparam integer RUN_CYCLES = 400; // clk_core cycles after rst_n rises

  // DESIGN UNDER TEST
  // Functional mode, every input at its idle value.
  logic clk_core, clk_host, rst_n;
  wire  [7:0] scan_out;
  wire cmd_ready, cpl_ready, dsp_valid;
  wire [127:0] dsp_data;

  batroun_dau dut (
    .clk_core  (clk_core),
    .clk_host  (clk_host),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .cmd_valid (1'b0),
    .cmd_ready (cmd_ready),
    .cmd_data  (128'd0),
    .dsp_valid (dsp_valid),
    .dsp_ready (1'b1),
    .dsp_data  (dsp_data),
    .cpl_valid (1'b0),
    .cpl_ready (cpl_ready),
    .cpl_data  (40'd0)
  );

  // CLOCKS AND RESET
  // +no_reset keeps rst_n high: the bench's own bad input.
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_PHASE);
    forever #(HOST_PERIOD / 2) clk_host = ~clk_host;
  end

  initial begin
    rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    #(RESET_NS) rst_n = 1'b1;
  end

  // STROBES
  // Outputs are strobed at the rising edge of their own clock, before any
  // Q changes. Edges count from the release of rst_n.
  integer core_edges = 0, host_edges = 0;
  integer core_unknown[0:1], core_strobes = 0, host_unknown = 0, host_strobes = 0;
  integer dsp_high = 0, cpl_early = 0, cmd_early = 0;
  integer cpl_rise = -1, cmd_rise = -1;
  real first_unknown[0:2];

  initial begin
    core_unknown[0] = 0;
    core_unknown[1] = 0;
    first_unknown[0] = -1.0;
    first_unknown[1] = -1.0;
    first_unknown[2] = -1.0;
  end

  always @(posedge clk_core) begin
    if ($realtime > RESET_NS) core_edges = core_edges + 1;
    // X1: cpl_ready and dsp_valid are 0 or 1 once the clk_core domain is out of reset.
    if (core_edges > SYNC_EDGES) begin
      core_strobes = core_strobes + 1;
      if (cpl_ready !== 1'b0 && cpl_ready !== 1'b1) begin
        core_unknown[0] = core_unknown[0] + 1;
        if (first_unknown[0] < 0) first_unknown[0] = $realtime;
      end
      if (dsp_valid !== 1'b0 && dsp_valid !== 1'b1) begin
        core_unknown[1] = core_unknown[1] + 1;
        if (first_unknown[1] < 0) first_unknown[1] = $realtime;
      end
    end
    // R1: dsp_valid is low from the assertion of reset until the first admission (none here).
    if (dsp_valid !== 1'b0) dsp_high = dsp_high + 1;
    // R2: cpl_ready stays low while the latency table is written.
    if (core_edges > SYNC_EDGES && core_edges <= SYNC_EDGES + LOW_CYCLES && cpl_ready !== 1'b0)
      cpl_early = cpl_early + 1;
    if (cpl_rise < 0 && cpl_ready === 1'b1) cpl_rise = core_edges - SYNC_EDGES;
  end

  always @(posedge clk_host) begin
    if ($realtime > RESET_NS) host_edges = host_edges + 1;
    // X1: cmd_ready is 0 or 1 once the clk_host domain is out of reset.
    if (host_edges > SYNC_EDGES) begin
      host_strobes = host_strobes + 1;
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) begin
        host_unknown = host_unknown + 1;
        if (first_unknown[2] < 0) first_unknown[2] = $realtime;
      end
    end
    // R2: cmd_ready stays low while the latency table is written (clk_core cycles).
    if (host_edges > SYNC_EDGES && core_edges <= SYNC_EDGES + LOW_CYCLES && cmd_ready !== 1'b0)
      cmd_early = cmd_early + 1;
    if (cmd_rise < 0 && cmd_ready === 1'b1 && core_edges > 0) cmd_rise = core_edges - SYNC_EDGES;
  end

  // VERDICT
  // One line per control output, then the requirements:
  //   X1  no control output is X or Z after release plus the synchroniser latency;
  //   R1  dsp_valid is 0 from reset on, with no command given;
  //   R2  cmd_ready and cpl_ready are low while the latency table is written;
  //   R3  cmd_ready and cpl_ready are high when the table is written.
  // scan_out (chain ends, functional mode) and dsp_data (data) are reported, not judged.
  integer failed, i, unknown_data, unknown_scan;
  initial begin
    wait (core_edges == RUN_CYCLES);
    #(CORE_PERIOD / 4);
    failed = 0;
    $display("OUTPUT name=cpl_ready clock=clk_core strobes=%0d unknown=%0d first_unknown_ns=%0.2f value=%b rise_cycle=%0d",
             core_strobes, core_unknown[0], first_unknown[0], cpl_ready, cpl_rise);
    $display("OUTPUT name=dsp_valid clock=clk_core strobes=%0d unknown=%0d first_unknown_ns=%0.2f value=%b rise_cycle=-1",
             core_strobes, core_unknown[1], first_unknown[1], dsp_valid);
    $display("OUTPUT name=cmd_ready clock=clk_host strobes=%0d unknown=%0d first_unknown_ns=%0.2f value=%b rise_cycle=%0d",
             host_strobes, host_unknown, first_unknown[2], cmd_ready, cmd_rise);
    requirement("X1", core_unknown[0] + core_unknown[1] + host_unknown == 0 && core_strobes > 0 && host_strobes > 0);
    requirement("R1", dsp_high == 0);
    requirement("R2", cpl_early == 0 && cmd_early == 0);
    requirement("R3", cpl_ready === 1'b1 && cmd_ready === 1'b1);
    unknown_data = 0;
    for (i = 0; i < 128; i = i + 1) if (dsp_data[i] !== 1'b0 && dsp_data[i] !== 1'b1) unknown_data = unknown_data + 1;
    unknown_scan = 0;
    for (i = 0; i < 8; i = i + 1) if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) unknown_scan = unknown_scan + 1;
    $display("INFO dsp_data unknown_bits=%0d of 128; scan_out unknown_bits=%0d of 8 (not judged)", unknown_data, unknown_scan);
    $display("XCHECK core_cycles=%0d failed=%0d result=%s", core_edges, failed, failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  task automatic requirement(input [8*2-1:0] name, input ok);
    if (!ok) failed = failed + 1;
    $display("REQUIREMENT name=%s result=%s", name, ok ? "PASS" : "FAIL");
  endtask

endmodule
