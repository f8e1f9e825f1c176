// Reset synchronizer

module reset_sync (
  input  logic clock,
  input  logic reset_n_raw,
  output logic reset_next,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Sample the raw reset on the clock, so that assertion and release both land on an edge
  always_ff @(posedge clock) begin
    stage1 <= ~reset_n_raw;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign reset_next = stage2;
  assign reset = stage3;

endmodule
