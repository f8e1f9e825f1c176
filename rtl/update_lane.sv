// Update lane

module update_lane
  import porphyry_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         reset_next,
  input  logic         test_enable,
  input  logic         bin_valid,
  output logic         bin_ready,
  input  logic [15:0]  bin_data,
  output logic         result_valid,
  output logic [31:0]  result_data,
  input  logic         result_take,
  output logic [2:0]   state,
  output logic         bin_accepted,
  output logic         level_error,
  input  logic         hold,
  input  logic         restore_done,
  input  logic [2:0]   restore_level,
  input  logic         copy_read_enable,
  input  logic [6:0]   copy_read_address,
  output logic [55:0]  copy_read_data,
  input  logic         copy_write_enable,
  input  logic [6:0]   copy_write_address,
  input  logic [55:0]  copy_write_data,
  output logic [127:0] dirty,
  input  logic         dirty_load,
  input  logic [127:0] dirty_load_value
);

  localparam int STATE_BITS = 28;
  localparam int RATE_BITS = 29;

  // Read stage
  logic        read_valid;
  logic [15:0] read_bin;
  logic [7:0]  read_context;
  logic        read_combined;
  logic        read_skip;
  (* keep *) logic [3:0] read_ctx;
  (* keep *) logic read_enable;

  // Data stage
  logic        data_valid;
  logic [7:0]  data_context;
  logic        data_value;
  logic [2:0]  data_candidate;
  logic        data_last;
  logic        pick_update;
  logic        pick_forward;
  logic        pick_combine;
  logic        pick_flush;
  logic        pick_read;
  logic [STATE_BITS-1:0] combine_state;
  logic [STATE_BITS-1:0] flush_state;
  logic [STATE_BITS-1:0] selected_state;

  // Update stage
  logic        update_valid;
  logic [7:0]  update_context;
  logic        update_value;
  logic [2:0]  update_candidate;
  logic        update_last;
  logic [STATE_BITS-1:0] base_state;
  (* keep *) logic fwd_sel;
  logic [23:0] current_state;
  logic [3:0]  shift_index;
  logic [2:0]  shift_sum;
  logic [3:0]  shift0_select;
  logic [6:0]  shift1_select;
  logic [9:0]  state0_shifted;
  logic [13:0] state1_shifted;
  logic [9:0]  fill0;
  logic [13:0] fill1;
  logic [9:0]  state0_next;
  logic [13:0] state1_next;
  logic [14:0] probability_forward;
  logic [14:0] probability_base;
  logic [6:0]  probability_index;

  // Write stage
  logic        write_body;
  (* keep *) logic store_we;
  logic [7:0]  write_context;
  logic [2:0]  write_candidate;
  logic        write_last;
  logic [STATE_BITS-1:0] forward_state;
  logic [6:0]  cost_index;
  logic [14:0] cost;
  logic        combine_merge;
  logic        flush_enable;

  // Price stage
  logic        price_body;
  logic [2:0]  price_candidate;
  logic        price_last;
  logic [14:0] price_cost;
  logic [RATE_BITS-1:0] rate;
  logic [RATE_BITS:0]   rate_sum;
  logic [RATE_BITS-1:0] rate_total;

  // Combining word and flush register
  logic [6:0]  combine_address;
  logic [55:0] combine_data;
  logic [1:0]  combine_half;
  logic [6:0]  flush_address;
  logic [55:0] flush_data;
  logic [1:0]  flush_half;

  // Lane control
  logic        accept;
  logic [2:0]  state_next;
  logic        open_next;
  logic        slot_full_next;
  logic [2:0]  bound_level;
  logic        copy_active;

  // Regfile ports
  logic        regfile_read_enable;
  logic [6:0]  regfile_read_address;
  logic [63:0] regfile_read_data;
  logic        regfile_write_enable;
  logic [6:0]  regfile_write_address;
  logic [63:0] regfile_write_data;
  logic [63:0] regfile_write_mask;

  // Lane state
  always_comb begin
    state_next = state;
    if (restore_done) begin
      state_next = LANE_BOUND;
    end else if (accept) begin
      state_next = bin_data[0] ? LANE_DRAINING : LANE_STREAMING;
    end else if (state == LANE_DRAINING && price_last) begin
      state_next = LANE_DONE;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= LANE_IDLE;
      bound_level <= 3'd0;
    end else begin
      state <= state_next;
      if (restore_done) begin
        bound_level <= restore_level;
      end
    end
  end

  assign open_next = (state_next == LANE_BOUND) || (state_next == LANE_STREAMING);
  assign slot_full_next = price_last || (result_valid && !result_take);

  // Accept stage
  bin_intake u_intake (
    .clock(clock),
    .reset(reset),
    .reset_next(reset_next),
    .bin_valid(bin_valid),
    .bin_ready(bin_ready),
    .bin_data(bin_data),
    .open_next(open_next),
    .hold(hold),
    .slot_full_next(slot_full_next),
    .accept(accept),
    .capture_valid(read_valid),
    .capture_data(read_bin)
  );

  assign bin_accepted = read_valid;
  assign level_error = read_valid && (read_bin[6:4] != bound_level);

  // Skip the read when a younger copy of the context is on its way
  assign read_context = read_bin[15:8];
  assign read_ctx = read_bin[15:12];
  assign read_combined = combine_half[read_context[0]] && (combine_address == read_context[7:1]);
  assign read_skip = (data_valid && data_context == read_context)
                  || (update_valid && update_context == read_context)
                  || ((write_body || write_last) && write_context == read_context)
                  || read_combined;
  assign read_enable = read_valid && !read_skip;

  always_ff @(posedge clock) begin
    if (reset) begin
      data_valid <= 1'b0;
      data_context <= 8'd0;
      data_value <= 1'b0;
      data_candidate <= 3'd0;
      data_last <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_context <= read_context;
      data_value <= read_bin[7];
      data_candidate <= read_bin[3:1];
      data_last <= read_valid && read_bin[0];
    end
  end

  // Pick the newest copy of the context
  assign pick_update = !reset && update_valid && (update_context == data_context);
  assign pick_forward = !reset && !pick_update && store_we && (write_context == data_context);
  assign pick_combine = !reset && !pick_update && !pick_forward && combine_half[data_context[0]]
                     && (combine_address == data_context[7:1]);
  assign pick_flush = !reset && !pick_update && !pick_forward && !pick_combine
                   && flush_half[data_context[0]] && (flush_address == data_context[7:1]);
  assign pick_read = !reset && !pick_update && !pick_forward && !pick_combine && !pick_flush;

  assign combine_state = data_context[0] ? combine_data[55:28] : combine_data[27:0];
  assign flush_state = data_context[0] ? flush_data[55:28] : flush_data[27:0];

  // The selects are decoded from registers and carry the reset, so only this AND-OR follows
  // the regfile read data. A bin one behind its source takes the source's base state here
  // for its shift index, and its state from the forward register in the next stage.
  assign selected_state = ({STATE_BITS{pick_update}} & base_state)
                        | ({STATE_BITS{pick_forward}} & forward_state)
                        | ({STATE_BITS{pick_combine}} & combine_state)
                        | ({STATE_BITS{pick_flush}} & flush_state)
                        | ({STATE_BITS{pick_read && !data_context[0]}} & regfile_read_data[27:0])
                        | ({STATE_BITS{pick_read && data_context[0]}} & regfile_read_data[55:28]);

  always_ff @(posedge clock) begin
    base_state <= selected_state;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      update_valid <= 1'b0;
      update_context <= 8'd0;
      update_value <= 1'b0;
      update_candidate <= 3'd0;
      update_last <= 1'b0;
      fwd_sel <= 1'b0;
    end else begin
      update_valid <= data_valid;
      update_context <= data_context;
      update_value <= data_value;
      update_candidate <= data_candidate;
      update_last <= data_last;
      fwd_sel <= data_valid && pick_update;
    end
  end

  // Decode the window shifts from the base state, outside the loop
  assign shift_index = base_state[27:24];
  assign shift_sum = {1'b0, shift_index[3:2]} + {1'b0, shift_index[1:0]};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shift0_select[k] = shift_index[3:2] == 2'(k);
    end
    for (int k = 0; k < 7; k++) begin
      shift1_select[k] = shift_sum == 3'(k);
    end
  end

  // Fill the vacated top bits with the bin value, off the loop. A bin of 1 then adds
  // (~state) >> shift, which equals (MAX >> shift) - (state >> shift) because MAX is all
  // ones, so each estimator needs one two-input add with the carry-in set for a bin of 0.
  always_comb begin
    fill0 = 10'd0;
    fill1 = 14'd0;
    for (int k = 0; k < 4; k++) begin
      fill0 = fill0 | ({10{update_value && shift0_select[k]}} & ~(10'h3FF >> (k + 2)));
    end
    for (int k = 0; k < 7; k++) begin
      fill1 = fill1 | ({14{update_value && shift1_select[k]}} & ~(14'h3FFF >> (k + 5)));
    end
  end

  // Close the update loop
  assign current_state = fwd_sel ? forward_state[23:0] : base_state[23:0];

  always_comb begin
    state0_shifted = fill0;
    state1_shifted = fill1;
    for (int k = 0; k < 4; k++) begin
      state0_shifted = state0_shifted | ({10{shift0_select[k]}} & (current_state[9:0] >> (k + 2)));
    end
    for (int k = 0; k < 7; k++) begin
      state1_shifted = state1_shifted | ({14{shift1_select[k]}} & (current_state[23:10] >> (k + 5)));
    end
  end

  assign state0_next = current_state[9:0] + ~state0_shifted + {9'd0, !update_value};
  assign state1_next = current_state[23:10] + ~state1_shifted + {13'd0, !update_value};

  // Price from the state before the update
  assign probability_forward = {forward_state[9:0], 4'd0} + {1'b0, forward_state[23:10]};
  assign probability_base = {base_state[9:0], 4'd0} + {1'b0, base_state[23:10]};
  assign probability_index = fwd_sel ? probability_forward[14:8] : probability_base[14:8];

  // Pricing runs on its own body and last flags, never on store_we, so that gating store_we
  // never drops a cost. A plain valid flop here would be merged into store_we by synthesis.
  always_ff @(posedge clock) begin
    if (reset) begin
      write_body <= 1'b0;
      store_we <= 1'b0;
      write_context <= 8'd0;
      write_candidate <= 3'd0;
      write_last <= 1'b0;
      forward_state <= '0;
      cost_index <= 7'd0;
    end else begin
      write_body <= update_valid && !update_last;
      store_we <= update_valid;
      write_context <= update_context;
      write_candidate <= update_candidate;
      write_last <= update_last;
      forward_state <= {shift_index, state1_next, state0_next};
      cost_index <= update_value ? probability_index : ~probability_index;
    end
  end

  // Look up the cost
  cost_table u_cost_table (
    .index(cost_index),
    .cost(cost)
  );

  // Merge the update into the combining word or flush it
  assign combine_merge = (combine_half != 2'b00) && (combine_address == write_context[7:1]);
  assign flush_enable = (combine_half != 2'b00) && !(store_we && combine_address == write_context[7:1]);

  always_ff @(posedge clock) begin
    if (reset) begin
      combine_address <= 7'd0;
      combine_data <= 56'd0;
      combine_half <= 2'b00;
    end else if (store_we) begin
      if (combine_merge) begin
        combine_half[write_context[0]] <= 1'b1;
      end else begin
        combine_address <= write_context[7:1];
        combine_half <= write_context[0] ? 2'b10 : 2'b01;
      end
      if (write_context[0]) begin
        combine_data[55:28] <= forward_state;
      end else begin
        combine_data[27:0] <= forward_state;
      end
    end else begin
      combine_half <= 2'b00;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_address <= 7'd0;
      flush_data <= 56'd0;
      flush_half <= 2'b00;
    end else begin
      flush_half <= flush_enable ? combine_half : 2'b00;
      if (flush_enable) begin
        flush_address <= combine_address;
        flush_data <= combine_data;
      end
    end
  end

  // Mark stored words dirty
  always_ff @(posedge clock) begin
    if (reset) begin
      dirty <= '0;
    end else if (dirty_load) begin
      dirty <= dirty_load_value;
    end else if (store_we) begin
      dirty[write_context[7:1]] <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      price_body <= 1'b0;
      price_candidate <= 3'd0;
      price_last <= 1'b0;
      price_cost <= 15'd0;
    end else begin
      price_body <= write_body;
      price_candidate <= write_candidate;
      price_last <= write_last;
      price_cost <= cost;
    end
  end

  // Add the cost and saturate
  assign rate_sum = {1'b0, rate} + {{(RATE_BITS - 14){1'b0}}, price_cost};
  assign rate_total = rate_sum[RATE_BITS] ? {RATE_BITS{1'b1}} : rate_sum[RATE_BITS-1:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      rate <= '0;
    end else if (restore_done || price_last) begin
      rate <= '0;
    end else if (price_body) begin
      rate <= rate_total;
    end
  end

  // Fill the result slot with a last bin's sum
  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_data <= 32'd0;
    end else if (price_last) begin
      result_valid <= 1'b1;
      result_data <= {price_candidate, rate_total};
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  // Hand the regfile to the copy engine while held and quiet
  assign copy_active = hold && (state != LANE_STREAMING) && (state != LANE_DRAINING);

  assign regfile_read_enable = copy_active ? copy_read_enable : read_enable;
  assign regfile_read_address = copy_active ? copy_read_address : read_context[7:1];
  assign regfile_write_enable = copy_active ? copy_write_enable : flush_enable;
  assign regfile_write_address = copy_active ? copy_write_address : combine_address;
  assign regfile_write_data = {8'd0, copy_active ? copy_write_data : combine_data};
  assign regfile_write_mask = copy_active ? {64{1'b1}}
                                          : {8'hFF, {28{combine_half[1]}}, {28{combine_half[0]}}};
  assign copy_read_data = regfile_read_data[55:0];

  sram_regfile u_regfile (
    .clock(clock),
    .test_enable(test_enable),
    .read_enable(regfile_read_enable),
    .read_address(regfile_read_address),
    .read_data(regfile_read_data),
    .write_enable(regfile_write_enable),
    .write_address(regfile_write_address),
    .write_data(regfile_write_data),
    .write_mask(regfile_write_mask)
  );

endmodule
