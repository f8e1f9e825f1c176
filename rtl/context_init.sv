// Context initializer

module context_init (
  input  logic        clock,
  input  logic        reset,
  input  logic [5:0]  qp,
  input  logic        request_valid,
  input  logic [6:0]  request_address,
  input  logic [27:0] request_values,
  output logic        result_valid,
  output logic [6:0]  result_address,
  output logic [55:0] result_data
);

  // Sum one context before clipping
  function automatic logic signed [9:0] initial_sum(input logic [5:0] init_value, input logic [5:0] slice_qp);
    logic signed [3:0] slope;
    logic signed [6:0] qp_offset;
    logic signed [10:0] product;
    logic signed [9:0] half;
    logic signed [9:0] offset;
    slope = $signed({1'b0, init_value[5:3]}) - 4'sd4;
    qp_offset = $signed({1'b0, slice_qp}) - 7'sd16;
    product = slope * qp_offset;
    half = product[10:1];
    offset = $signed({3'b000, init_value[2:0] * 7'd18}) + 10'sd1;
    return half + offset;
  endfunction

  // Clip to 1..127 and pack the 28-bit context
  function automatic logic [27:0] context_state(input logic signed [9:0] sum, input logic [3:0] shift_index);
    logic [6:0] pre;
    if (sum < 10'sd1) begin
      pre = 7'd1;
    end else if (sum > 10'sd127) begin
      pre = 7'd127;
    end else begin
      pre = sum[6:0];
    end
    return {shift_index, pre, 7'b0000000, pre, 3'b000};
  endfunction

  logic              stage_valid;
  logic [6:0]        stage_address;
  logic signed [9:0] even_sum;
  logic signed [9:0] odd_sum;
  logic [3:0]        even_shift;
  logic [3:0]        odd_shift;

  // Compute slope, offset and sum
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_address <= '0;
      even_sum <= '0;
      odd_sum <= '0;
      even_shift <= '0;
      odd_shift <= '0;
    end else begin
      stage_valid <= request_valid;
      if (request_valid) begin
        stage_address <= request_address;
        even_sum <= initial_sum(request_values[5:0], qp);
        odd_sum <= initial_sum(request_values[21:16], qp);
        even_shift <= request_values[11:8];
        odd_shift <= request_values[27:24];
      end
    end
  end

  // Clip and pack, and hold the word until the next request
  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_address <= '0;
      result_data <= '0;
    end else begin
      result_valid <= stage_valid;
      if (stage_valid) begin
        result_address <= stage_address;
        result_data <= {context_state(odd_sum, odd_shift), context_state(even_sum, even_shift)};
      end
    end
  end

endmodule
