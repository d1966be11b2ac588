// Configuration registers, event counters and readback words.
module dau_cfg import dau_pkg::*; #(
  parameter int N_DIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TIME_W-1:0]        now,
  // requests, pop cycle
  input  logic                     config_write,
  input  logic                     config_read,
  input  logic [ADDRESS_W-1:0]     config_address,
  input  logic [DATA_W-1:0]        config_data,
  // settings
  output logic [3:0][P_W-1:0]      target,
  output logic [2:0]               weight,
  output logic                     now_load,
  output logic [TIME_W-1:0]        now_load_value,
  // events
  input  logic                     error_die,
  input  logic                     error_tag,
  input  logic                     error_kind,
  input  logic                     error_cpl,
  input  logic                     error_np,
  input  logic                     error_link,
  input  logic                     admitted,
  input  logic                     completed,
  input  logic [N_DIES-1:0]        fatal,
  // table port A capture
  input  logic [LT_ENTRY_W-1:0]    table_word,
  // readback to the dispatch queue
  output logic                     readback_issue,
  output logic                     readback_valid,
  output logic [WORD_W-1:0]        readback_word
);

  localparam int ERROR_W = 16;
  localparam int COUNT_W = 32;
  localparam int ERRORS = 7;
  localparam logic [ADDRESS_W-1:0] ADDRESS_WEIGHT = 9'h004;
  localparam logic [ADDRESS_W-1:0] ADDRESS_NOW = 9'h005;
  localparam logic [ADDRESS_W-1:0] ADDRESS_ERROR = 9'h008;
  localparam logic [ADDRESS_W-1:0] ADDRESS_FATAL_LO = 9'h010;
  localparam logic [ADDRESS_W-1:0] ADDRESS_FATAL_HI = 9'h011;
  localparam logic [ADDRESS_W-1:0] ADDRESS_ADMITTED = 9'h012;
  localparam logic [ADDRESS_W-1:0] ADDRESS_COMPLETED = 9'h013;
  localparam logic [ADDRESS_W-1:0] ADDRESS_PARAMS = 9'h014;
  localparam logic [3:0][P_W-1:0] TARGET_RESET = {22'd1333333, 22'd200000, 22'd26667, 22'd20000};
  localparam logic [DATA_W-1:0] PARAMS = {12'd0, 4'(DSP_DEPTH), 4'd0, 4'(INFLIGHT_MAX), 2'd0, 6'(N_DIES)};

  // WRITE DECODE
  logic write_target;
  logic write_weight;
  logic write_now;

  assign write_target = config_address < ADDRESS_W'(4) && config_data[DATA_W-1:P_W] == '0;
  assign write_weight = config_address == ADDRESS_WEIGHT && config_data[DATA_W-1:3] == '0;
  assign write_now = config_address == ADDRESS_NOW && config_data[DATA_W-1:TIME_W] == '0;
  assign now_load = config_write && write_now;
  assign now_load_value = config_data[TIME_W-1:0];

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= TARGET_RESET;
      weight <= 3'd3;
    end else if (config_write) begin
      if (write_target) begin
        target[config_address[1:0]] <= config_data[P_W-1:0];
      end
      if (write_weight) begin
        weight <= config_data[2:0];
      end
    end
  end

  // ERROR COUNTERS
  // Order of the registers from 0x008: DIE, TAG, KIND, CFG, CPL, NP, LINK.
  logic [ERRORS-1:0]              error_event;
  logic [ERRORS-1:0][ERROR_W-1:0] error_count;

  assign error_event = {error_link, error_np, error_cpl,
                        config_write && !(write_target || write_weight || write_now),
                        error_kind, error_tag, error_die};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      for (int i = 0; i < ERRORS; i++) begin
        if (error_event[i] && error_count[i] != '1) begin
          error_count[i] <= error_count[i] + ERROR_W'(1);
        end
      end
    end
  end

  // EVENT COUNTERS
  logic [COUNT_W-1:0] admitted_count;
  logic [COUNT_W-1:0] completed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted_count <= '0;
      completed_count <= '0;
    end else begin
      // The event selects a precomputed increment: added as a carry-in, it would ripple
      // through every bit after the late in-flight check.
      if (admitted) begin
        admitted_count <= admitted_count + COUNT_W'(1);
      end
      if (completed) begin
        completed_count <= completed_count + COUNT_W'(1);
      end
    end
  end

  // READBACK PIPELINE
  // Registers are sampled at the second edge after the pop: after every earlier write and before
  // a write popped next. The table entry is captured at the same edge from its odd-edge read.
  logic [2:0]                read_stage;
  logic [2:0][ADDRESS_W-1:0] address_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], config_read};
    end
  end

  always_ff @(posedge clk) begin
    address_stage <= {address_stage[1:0], config_address};
  end

  assign readback_issue = read_stage[0];
  assign readback_valid = read_stage[2];

  // REGISTER SAMPLE (P+1 to P+2)
  logic [ADDRESS_W-1:0] sample_address;
  logic [63:0]          fatal_all;
  logic [DATA_W-1:0]    sample;
  logic [DATA_W-1:0]    sample_q;

  assign sample_address = address_stage[1];
  assign fatal_all = 64'(fatal);

  always_comb begin
    sample = '0;
    if (sample_address < ADDRESS_W'(4)) begin
      sample = DATA_W'(target[sample_address[1:0]]);
    end else if (sample_address >= ADDRESS_ERROR && sample_address < ADDRESS_ERROR + ADDRESS_W'(ERRORS)) begin
      sample = DATA_W'(error_count[sample_address[2:0]]);
    end else begin
      case (sample_address)
        ADDRESS_WEIGHT:    sample = DATA_W'(weight);
        ADDRESS_NOW:       sample = DATA_W'(now);
        ADDRESS_FATAL_LO:  sample = fatal_all[31:0];
        ADDRESS_FATAL_HI:  sample = fatal_all[63:32];
        ADDRESS_ADMITTED:  sample = admitted_count;
        ADDRESS_COMPLETED: sample = completed_count;
        ADDRESS_PARAMS:    sample = PARAMS;
        default:           sample = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // READBACK WORD (P+2 to P+3)
  logic [ADDRESS_W-1:0] address;
  logic                 unmapped;

  assign address = address_stage[2];
  assign unmapped = !address[ADDRESS_W-1] && !(address < ADDRESS_W'(6)
                    || (address >= ADDRESS_ERROR && address < ADDRESS_ERROR + ADDRESS_W'(ERRORS))
                    || (address >= ADDRESS_FATAL_LO && address <= ADDRESS_PARAMS));
  assign readback_word = {KIND_READBACK, unmapped, 4'b0000, address, 80'd0,
                          address[ADDRESS_W-1] ? table_word : sample_q};

endmodule
