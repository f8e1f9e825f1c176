// Lane bin intake

module bin_intake (
  input  logic        clock,
  input  logic        reset,
  input  logic        reset_next,
  input  logic        bin_valid,
  output logic        bin_ready,
  input  logic [15:0] bin_data,
  input  logic        open_next,
  input  logic        hold,
  input  logic        slot_full_next,
  output logic        accept,
  output logic        capture_valid,
  output logic [15:0] capture_data
);

  logic ready;

  // Gate the registered ready with both reset stages
  assign bin_ready = ready & ~reset & ~reset_next;
  assign accept = bin_valid & bin_ready;

  // Decide ready for the next cycle from the state after this edge
  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= open_next & ~hold & ~slot_full_next;
    end
  end

  // Capture the accepted bin
  always_ff @(posedge clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_data <= 16'd0;
    end else begin
      capture_valid <= accept;
      if (accept) begin
        capture_data <= bin_data;
      end
    end
  end

endmodule
