// Result merge

module result_merge #(
  parameter int N_LANES = 6
) (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 reset_next,
  input  logic [N_LANES-1:0]   slot_valid,
  input  logic [N_LANES*32-1:0] slot_data,
  output logic [N_LANES-1:0]   slot_take,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [31:0]          res_data
);

  // older[i][j] is set when slot i filled before slot j
  logic [N_LANES-1:0] older [N_LANES];
  logic [N_LANES-1:0] older_now [N_LANES];
  logic [N_LANES-1:0] seen;
  logic [N_LANES-1:0] arriving;
  logic [N_LANES-1:0] oldest;
  logic [31:0]        selected_data;
  logic               output_valid;
  logic               output_free;

  assign arriving = slot_valid & ~seen;

  // Order new slots after waiting ones, lowest lane first among new ones
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      for (int j = 0; j < N_LANES; j++) begin
        if (i == j) begin
          older_now[i][j] = 1'b0;
        end else if (arriving[i] && arriving[j]) begin
          older_now[i][j] = (i < j);
        end else if (arriving[i]) begin
          older_now[i][j] = 1'b0;
        end else if (arriving[j]) begin
          older_now[i][j] = 1'b1;
        end else begin
          older_now[i][j] = older[i][j];
        end
      end
    end
  end

  // Pick the valid slot that no other valid slot predates
  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      oldest[i] = slot_valid[i];
      for (int j = 0; j < N_LANES; j++) begin
        if (slot_valid[j] && older_now[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    selected_data = '0;
    for (int i = 0; i < N_LANES; i++) begin
      if (oldest[i]) begin
        selected_data = selected_data | slot_data[32*i +: 32];
      end
    end
  end

  assign res_valid = output_valid & ~reset & ~reset_next;
  assign output_free = ~output_valid | (res_valid & res_ready);
  assign slot_take = oldest & {N_LANES{output_free}};

  // Track slots and their age
  always_ff @(posedge clock) begin
    if (reset) begin
      seen <= '0;
      for (int i = 0; i < N_LANES; i++) begin
        older[i] <= '0;
      end
    end else begin
      seen <= slot_valid & ~slot_take;
      for (int i = 0; i < N_LANES; i++) begin
        older[i] <= older_now[i];
      end
    end
  end

  // Load the output register
  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      res_data <= '0;
    end else if (output_free) begin
      output_valid <= |slot_valid;
      if (|slot_valid) begin
        res_data <= selected_data;
      end
    end
  end

endmodule
