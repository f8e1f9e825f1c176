// Core-side registers

module axi_core_regs #(
  parameter int N_LANES = 6
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   reset_next,

  // request bridge
  input  logic                   request,
  input  logic                   request_write,
  input  logic [9:0]             request_address,
  input  logic [31:0]            request_data,
  input  logic [3:0]             request_strobe,
  output logic                   acknowledge,
  output logic [31:0]            acknowledge_data,
  output logic                   in_reset,

  // init path
  output logic [5:0]             slice_qp,
  output logic                   init_request_valid,
  output logic [6:0]             init_request_address,
  output logic [27:0]            init_request_values,
  input  logic                   init_result_valid,
  output logic                   init_valid,
  input  logic                   init_done,

  // status and events
  input  logic [N_LANES*3-1:0]   lane_state,
  input  logic                   busy,
  input  logic [N_LANES-1:0]     level_error,
  input  logic [N_LANES-1:0]     bin_accepted,
  input  logic                   bad_command,
  input  logic                   idle_lane,
  input  logic                   command_done,
  input  logic                   word_moved
);

  localparam logic [9:0] SLICE_QP_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] ERROR_WORD = 10'h004;
  localparam logic [9:0] BINS_WORD = 10'h005;
  localparam logic [9:0] COMMANDS_WORD = 10'h006;
  localparam logic [9:0] COPIED_WORD = 10'h007;

  typedef enum logic [1:0] {
    IDLE,
    INIT_COMPUTE,
    INIT_WRITE,
    ANSWER
  } bridge_state_t;

  bridge_state_t state;
  logic          seen;
  logic          take;
  logic          init_access;
  logic [31:0]   byte_mask;
  logic [31:0]   read_value;
  logic [31:0]   error_flags;
  logic [31:0]   error_set;
  logic [31:0]   error_clear;
  logic [31:0]   bin_count;
  logic [31:0]   command_count;
  logic [31:0]   copied_count;
  logic [3:0]    bins_this_cycle;
  logic [31:0]   status;

  // Take a request once, on its rising edge
  assign take = request & ~seen & (state == IDLE);
  assign init_access = (request_address[9:7] == 3'b010);
  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // Start the initializer straight from the request bus
  assign init_request_valid = take & request_write & init_access & ~reset;
  assign init_request_address = request_address[6:0];
  assign init_request_values = request_data[27:0];

  // Hold the in-reset flag for two cycles so that every axi edge can see it
  always_ff @(posedge clock) begin
    in_reset <= reset | reset_next;
  end

  // Step through the bridge sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      seen <= 1'b1;
      acknowledge <= 1'b0;
      acknowledge_data <= '0;
      init_valid <= 1'b0;
    end else begin
      if (take) begin
        seen <= 1'b1;
      end else if (!request) begin
        seen <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            if (request_write && init_access) begin
              state <= INIT_COMPUTE;
            end else begin
              state <= ANSWER;
              acknowledge <= 1'b1;
              acknowledge_data <= request_write ? 32'h0 : read_value;
            end
          end
        end

        INIT_COMPUTE: begin
          if (init_result_valid) begin
            state <= INIT_WRITE;
            init_valid <= 1'b1;
          end
        end

        // Answer only if the request is still the one taken. A request
        // dropped by an axi reset meanwhile must not be answered, because a
        // new request may already be waiting behind it.
        INIT_WRITE: begin
          if (init_done) begin
            init_valid <= 1'b0;
            acknowledge_data <= '0;
            if (seen && request) begin
              state <= ANSWER;
              acknowledge <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        ANSWER: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Select the read value
  always_comb begin
    status = '0;
    status[N_LANES*3-1:0] = lane_state;
    status[31] = busy;
    case (request_address)
      SLICE_QP_WORD: read_value = {26'h0, slice_qp};
      STATUS_WORD: read_value = status;
      ERROR_WORD: read_value = error_flags;
      BINS_WORD: read_value = bin_count;
      COMMANDS_WORD: read_value = command_count;
      COPIED_WORD: read_value = copied_count;
      default: read_value = '0;
    endcase
  end

  // Write the slice QP
  always_ff @(posedge clock) begin
    if (reset) begin
      slice_qp <= 6'd32;
    end else if (take && request_write && request_address == SLICE_QP_WORD && request_strobe[0]) begin
      slice_qp <= request_data[5:0];
    end
  end

  // Set sticky errors, letting a new event win over a clear in the same cycle
  always_comb begin
    error_set = '0;
    error_set[0] = bad_command;
    error_set[1] = idle_lane;
    error_set[8 +: N_LANES] = level_error;
    error_clear = '0;
    if (take && request_write && request_address == ERROR_WORD) begin
      error_clear = request_data & byte_mask;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Count bins, commands and copied words
  always_comb begin
    bins_this_cycle = '0;
    for (int i = 0; i < N_LANES; i++) begin
      bins_this_cycle = bins_this_cycle + {3'b000, bin_accepted[i]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bin_count <= '0;
      command_count <= '0;
      copied_count <= '0;
    end else begin
      bin_count <= bin_count + {28'h0, bins_this_cycle};
      command_count <= command_count + {31'h0, command_done};
      copied_count <= copied_count + {31'h0, word_moved};
    end
  end

endmodule
