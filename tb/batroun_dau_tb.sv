// Self-checking top-level bench of the die occupancy predictor and dispatch admission unit.
`timescale 1ns/1ps

module batroun_dau_tb;

  `include "dau_tb_frame.svh"

  // RUN SELECTION
  initial begin
    init_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    keep_going = $test$plusargs("keep_going");
    trace_dispatch = $test$plusargs("trace");
    $display("BENCH run %s, clk_core %0.3f ns, clk_host %0.3f ns", test_name, core_period_ns,
             HOST_PERIOD_NS);
    start_run();
    case (test_name)
      "workload":     run_workload();
      "one_die":      run_one_die();
      "order":        run_script("tests/cases/order.hex");
      "wrap":         run_script("tests/cases/wrap.hex");
      "train":        run_script("tests/cases/train.hex");
      "config":       run_script("tests/cases/config.hex");
      "backpressure": run_backpressure();
      "race":         run_race();
      "reset":        run_reset();
      "priority":     run_priority();
      "ages":         run_ages();
      "late_refill":  run_late_refill();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
