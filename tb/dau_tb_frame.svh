// The bench's frame: constants, the design and its ports, the shared parts, clocks and watchdog.

  // BENCH CONSTANTS
  localparam real HOST_PERIOD_NS = 8.0;
  localparam real HOST_PHASE_NS = 0.31;        // clock edges never coincide
  localparam int MAX_DIES = 64;
  localparam int RECORDS = 1 << 16;
  localparam int RECORD_MASK = RECORDS - 1;
  localparam int PEND_DEPTH = 512;
  localparam int FLIGHT_DEPTH = 16;
  localparam int HOST_DEPTH = 1024;
  localparam int READBACK_DEPTH = 1024;
  localparam int GENERATIONS = 1024;
  localparam int INFLIGHT_MAX = 2;              // commands in flight per die (specification)
  localparam int DSP_DEPTH = 4;
  localparam int L_DISPATCH = 4;
  localparam int SWEEP_CYCLES = 260;
  localparam int TARGET_MAX = (1 << 22) - 1;
  localparam int COUNTER_MAX = 65535;
  localparam int EVAL_DEPTH = 512;

  // EXPECTED FATES OF A WORD
  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_DIE = 1;
  localparam int EXPECT_TAG = 2;
  localparam int EXPECT_KIND = 3;

  // READBACK CHECK MODES
  localparam int READ_EXACT = 0;
  localparam int READ_UNMAPPED = 1;
  localparam int READ_PARAMS = 3;
  localparam int READ_NOW = 4;
  localparam int READ_EITHER = 5;
  localparam int READ_MIRROR = 6;
  localparam int READ_TAKEN = 7;           // the run compares the value itself

  // DISPATCH READY POLICIES
  localparam int DSP_LEVEL = 0;
  localparam int DSP_RANDOM = 1;
  localparam int DSP_PATTERN = 2;

  // PORTS OF THE DESIGN
  logic clk_core;
  logic clk_host;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic dsp_valid;
  logic dsp_ready;
  logic [127:0] dsp_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [39:0] cpl_data;

  batroun_dau dut (
    .clk_core  (clk_core),
    .clk_host  (clk_host),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .dsp_valid (dsp_valid),
    .dsp_ready (dsp_ready),
    .dsp_data  (dsp_data),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  `include "dau_tb_state.svh"
  `include "dau_tb_checks.svh"
  `include "dau_tb_host.svh"
  `include "dau_tb_channel.svh"
  `include "dau_tb_held.svh"
  `include "dau_tb_monitor.svh"
  `include "dau_tb_steps.svh"
  `include "dau_tb_script.svh"
  `include "dau_tb_runs.svh"
  `include "dau_tb_reference.svh"
  `include "dau_tb_priority.svh"
  `include "dau_tb_ages.svh"
  `include "dau_tb_refill.svh"
  `include "dau_tb_order_refill.svh"

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    core_period_ns = 7.5;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 7.5;
    end
    forever begin
      #(core_period_ns / 2.0);
      if (core_running) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    clk_host = 1'b0;
    #(HOST_PHASE_NS);
    forever begin
      #(HOST_PERIOD_NS / 2.0);
      if (host_running) begin
        clk_host = ~clk_host;
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      @(core_tick);
      if (cc > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
        $fatal(1, "watchdog");
      end
    end
  end
