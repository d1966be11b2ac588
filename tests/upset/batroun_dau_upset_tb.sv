// Upset bench: bits of the next-pointer store inverted in the macro array, judged at the registers and the dispatch port.
`timescale 1ns/1ps

module batroun_dau_upset_tb;

  `include "dau_tb_frame.svh"

  // UPSET REQUESTS
  // Served by dau_np_upset_port in each next-pointer copy. A bit of -1
  // leaves that copy as it is; both copies record the word they held.
  event upset_now;
  int upset_address;
  int upset_bit [2];
  logic [15:0] upset_before [2];
  logic [15:0] upset_after [2];
  int upset_served [2];
  int port_seen [3] = '{0, 0, 0};           // ports of copy 0, copy 1, unrecognised

  `include "dau_tb_upset.svh"

  // RUN SELECTION
  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "upset";
    end
    keep_going = $test$plusargs("keep_going");
    trace_dispatch = $test$plusargs("trace");
    $display("BENCH run %s, clk_core %0.3f ns, clk_host %0.3f ns", test_name, core_period_ns,
             HOST_PERIOD_NS);
    start_run();
    case (test_name)
      "upset":  run_upset();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
