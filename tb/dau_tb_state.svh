// State of the bench: clocks, scoreboard records, queues, mirrors of the registers.

  // CLOCKS AND RUN CONTROL
  real core_period_ns;
  bit core_running;
  bit host_running;
  longint cc;                       // clk_core rising edges so far
  longint watchdog_cycles;
  string test_name;
  bit keep_going;
  bit trace_dispatch;                // +trace: every descriptor printed
  int fail_count;
  bit checking;                     // a reset has acted; outputs are judged
  bit in_reset;
  longint reset_rise_cc;
  longint ready_rise_cc;
  int n_dies;
  int inflight_limit;                // from PARAMS; checked against INFLIGHT_MAX
  event core_tick;
  event host_tick;
  longint unsigned random_state;
  int run_id;

  // COMMAND RECORDS
  logic [127:0] rec_word [RECORDS];
  longint rec_host_cc [RECORDS];
  int rec_gen [RECORDS];
  longint rec_dispatch [RECORDS];
  longint rec_appear [RECORDS];
  int rec_group [RECORDS];
  int rec_measured [RECORDS];
  int rec_flags [RECORDS];
  longint rec_due [RECORDS];
  bit rec_forgotten [RECORDS];
  logic [23:0] rec_stamp [RECORDS];         // stamp seen on the dispatch port
  int rec_target [RECORDS];                 // class target in force at acceptance
  int rec_epoch [RECORDS];                  // epoch_count at acceptance
  longint rec_admit [RECORDS];              // admission edge: dsp_valid edge - L_DISPATCH
  int next_record;

  // PER-DIE QUEUES: ACCEPTED AND NOT DISPATCHED, DISPATCHED AND NOT COMPLETED
  int pend_id [MAX_DIES][PEND_DEPTH];
  int pend_head [MAX_DIES];
  int pend_count [MAX_DIES];
  int flight_id [MAX_DIES][FLIGHT_DEPTH];
  int flight_head [MAX_DIES];
  int flight_count [MAX_DIES];
  longint cpl_edge [MAX_DIES][4];
  int cpl_edge_next [MAX_DIES];
  int outstanding;                  // accepted and not dispatched, all dies
  int in_flight;                    // dispatched and not completed, all dies

  // TAGS
  bit tag_held [256];               // accepted and not dispatched
  bit tag_alloc [256];              // reserved by the traffic generator
  int tag_last_id [256];
  int tag_pointer;

  // HOST SIDE
  logic [127:0] host_word [HOST_DEPTH];
  int host_expect [HOST_DEPTH];
  int host_read_mode [HOST_DEPTH];
  logic [31:0] host_read_data [HOST_DEPTH];
  logic [31:0] host_read_alt [HOST_DEPTH];
  longint host_pushed;
  longint host_sent;
  int host_idle_percent;
  longint host_words_accepted;      // every word that moved on cmd
  longint last_host_cc;

  // READBACKS EXPECTED
  logic [8:0] rb_address [READBACK_DEPTH];
  int rb_mode [READBACK_DEPTH];
  logic [31:0] rb_data [READBACK_DEPTH];
  logic [31:0] rb_alt [READBACK_DEPTH];
  longint rb_host_cc [READBACK_DEPTH];
  int rb_gen [READBACK_DEPTH];
  longint rb_pushed;
  longint rb_done;
  logic [31:0] last_readback;

  // TIME CONSISTENCY: NOW(k) = k - offset, offset in [gen_lo, gen_hi]
  longint gen_lo [GENERATIONS];
  longint gen_hi [GENERATIONS];
  int gen_current;

  // DISPATCH MONITOR
  bit dsp_was_valid;
  bit dsp_was_held;
  logic [127:0] dsp_last_data;
  longint dsp_appear_edge;
  longint descriptors;
  longint readbacks;
  longint last_descriptor_edge;

  // DISPATCH READY DRIVER
  int dsp_policy;
  bit dsp_level;
  int dsp_percent;
  logic [31:0] dsp_pattern;
  int dsp_pattern_length;
  int dsp_pattern_index;
  int dsp_force_low;                // cycles of dsp_ready forced low

  // CHANNEL MODEL
  bit chan_auto;
  bit chan_hold_all;
  bit chan_hold [MAX_DIES];
  int chan_service_min;
  int chan_service_max;
  int chan_measure_policy;          // 0: service time, 1: class-typical random, 2: script
  int chan_no_train_percent;
  bit chan_force_no_train;
  bit cpl_presenting;
  bit cpl_manual_now;
  bit cpl_stale_now;
  bit manual_request;
  logic [39:0] manual_word;
  bit manual_done;
  longint manual_edge;
  longint last_cpl_edge;
  bit cpl_expect_low;
  longint stale_count;              // completions of commands that a reset forgot
  int stale_die [1024];
  int stale_class [1024];
  int stale_head;
  int stale_tail;

  // MIRRORS OF THE REGISTERS
  logic [31:0] mirror_target [4];
  logic [31:0] mirror_weight;
  int mirror_err_die;
  int mirror_err_tag;
  int mirror_err_kind;
  int mirror_err_cfg;
  int mirror_err_cpl;
  longint mirror_admitted;          // descriptors seen on the port
  longint mirror_completed;         // completions applied
  longint mirror_cpl_dropped;       // completions dropped
  logic [15:0] mirror_mean [256];
  logic [15:0] mirror_dev [256];

  // EPOCHS
  int epoch_count;                  // epochs that a run has made NOW cross
  longint epoch_earliest;           // first edge at which the coming epoch can fall
  longint epoch_due;                // edge by which it has certainly passed

  // PRIORITY REFERENCE: MEMBERS OF A WINDOW
  int eval_id [EVAL_DEPTH];
  int eval_previous [EVAL_DEPTH];   // member ahead on the same die, or -1
  int eval_count;
  int eval_epoch;                   // epoch_count during the window
  longint eval_decisions;
  longint eval_pairs;

  // WINDOW MEASUREMENTS
  // Admissions count by their admission edge, completions by their handshake edge.
  bit window_open;
  longint window_start_cc;
  longint window_end_cc;
  longint window_first_dsp;
  longint window_last_dsp;
  longint window_dsp_count;
  int window_gaps;
  longint window_first_cpl;
  longint window_last_cpl;
  longint window_cpl_count;

  // ORDER CHECKS
  int ordered_id [256];
  int ordered_count;
  bit ordered_checked;

  // STATE AT TIME ZERO
  // Every variable is set here: gate-level runs start from random values.
  function automatic void init_state();
    core_running = 1'b1;
    host_running = 1'b1;
    cc = 0;
    watchdog_cycles = 400000;
    keep_going = 1'b0;
    trace_dispatch = 1'b0;
    fail_count = 0;
    checking = 1'b0;
    in_reset = 1'b1;
    reset_rise_cc = 0;
    ready_rise_cc = 0;
    n_dies = 0;
    inflight_limit = INFLIGHT_MAX;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    run_id = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    cmd_valid = 1'b0;
    cmd_data = '0;
    dsp_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    for (int index = 0; index < RECORDS; index++) begin
      rec_word[index] = '0;
      rec_host_cc[index] = 0;
      rec_gen[index] = 0;
      rec_dispatch[index] = -1;
      rec_appear[index] = -1;
      rec_group[index] = -1;
      rec_measured[index] = 0;
      rec_flags[index] = 0;
      rec_due[index] = 0;
      rec_forgotten[index] = 1'b0;
      rec_stamp[index] = '0;
      rec_target[index] = 0;
      rec_epoch[index] = 0;
      rec_admit[index] = -1;
    end
    next_record = 0;
    held_reset();
    for (int die = 0; die < MAX_DIES; die++) begin
      pend_head[die] = 0;
      pend_count[die] = 0;
      flight_head[die] = 0;
      flight_count[die] = 0;
      cpl_edge_next[die] = 0;
      chan_hold[die] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        cpl_edge[die][slot] = -100;
      end
      for (int slot = 0; slot < PEND_DEPTH; slot++) begin
        pend_id[die][slot] = 0;
      end
      for (int slot = 0; slot < FLIGHT_DEPTH; slot++) begin
        flight_id[die][slot] = 0;
      end
    end
    outstanding = 0;
    in_flight = 0;
    for (int tag = 0; tag < 256; tag++) begin
      tag_held[tag] = 1'b0;
      tag_alloc[tag] = 1'b0;
      tag_last_id[tag] = -1;
      ordered_id[tag] = 0;
    end
    tag_pointer = 0;
    for (int index = 0; index < HOST_DEPTH; index++) begin
      host_word[index] = '0;
      host_expect[index] = 0;
      host_read_mode[index] = 0;
      host_read_data[index] = '0;
      host_read_alt[index] = '0;
    end
    host_pushed = 0;
    host_sent = 0;
    host_idle_percent = 0;
    host_words_accepted = 0;
    last_host_cc = 0;
    for (int index = 0; index < READBACK_DEPTH; index++) begin
      rb_address[index] = '0;
      rb_mode[index] = 0;
      rb_data[index] = '0;
      rb_alt[index] = '0;
      rb_host_cc[index] = 0;
      rb_gen[index] = 0;
    end
    rb_pushed = 0;
    rb_done = 0;
    last_readback = '0;
    for (int index = 0; index < GENERATIONS; index++) begin
      gen_lo[index] = 0;
      gen_hi[index] = 0;
    end
    gen_current = 0;
    dsp_was_valid = 1'b0;
    dsp_was_held = 1'b0;
    dsp_last_data = '0;
    dsp_appear_edge = 0;
    descriptors = 0;
    readbacks = 0;
    last_descriptor_edge = 0;
    dsp_policy = DSP_LEVEL;
    dsp_level = 1'b1;
    dsp_percent = 100;
    dsp_pattern = 32'hFFFF_FFFF;
    dsp_pattern_length = 1;
    dsp_pattern_index = 0;
    dsp_force_low = 0;
    chan_auto = 1'b0;
    chan_hold_all = 1'b0;
    chan_service_min = 20;
    chan_service_max = 40;
    chan_measure_policy = 0;
    chan_no_train_percent = 0;
    chan_force_no_train = 1'b0;
    cpl_presenting = 1'b0;
    cpl_manual_now = 1'b0;
    cpl_stale_now = 1'b0;
    manual_request = 1'b0;
    manual_word = '0;
    manual_done = 1'b0;
    manual_edge = 0;
    last_cpl_edge = 0;
    cpl_expect_low = 1'b0;
    stale_count = 0;
    for (int index = 0; index < 1024; index++) begin
      stale_die[index] = 0;
      stale_class[index] = 0;
    end
    stale_head = 0;
    stale_tail = 0;
    reset_mirrors();
    epoch_count = 0;
    epoch_earliest = 0;
    epoch_due = 0;
    for (int index = 0; index < EVAL_DEPTH; index++) begin
      eval_id[index] = 0;
      eval_previous[index] = -1;
    end
    eval_count = 0;
    eval_epoch = 0;
    eval_decisions = 0;
    eval_pairs = 0;
    window_open = 1'b0;
    window_start_cc = -1;
    window_end_cc = -1;
    window_first_dsp = 0;
    window_last_dsp = 0;
    window_dsp_count = 0;
    window_gaps = 0;
    window_first_cpl = 0;
    window_last_cpl = 0;
    window_cpl_count = 0;
    ordered_count = 0;
    ordered_checked = 1'b0;
  endfunction

  // REGISTER RESET VALUES
  function automatic void reset_mirrors();
    mirror_target[0] = 32'd20000;
    mirror_target[1] = 32'd26667;
    mirror_target[2] = 32'd200000;
    mirror_target[3] = 32'd1333333;
    mirror_weight = 32'd3;
    mirror_err_die = 0;
    mirror_err_tag = 0;
    mirror_err_kind = 0;
    mirror_err_cfg = 0;
    mirror_err_cpl = 0;
    mirror_admitted = 0;
    mirror_completed = 0;
    mirror_cpl_dropped = 0;
    for (int index = 0; index < 256; index++) begin
      case (index & 3)
        0: begin mirror_mean[index] = 16'd1667; mirror_dev[index] = 16'd208; end
        1: begin mirror_mean[index] = 16'd2333; mirror_dev[index] = 16'd292; end
        2: begin mirror_mean[index] = 16'd1250; mirror_dev[index] = 16'd156; end
        default: begin mirror_mean[index] = 16'd6250; mirror_dev[index] = 16'd781; end
      endcase
    end
  endfunction

  // RANDOM SOURCE
  // An own generator: gate-level runs reseed $urandom.
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction
