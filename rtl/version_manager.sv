// Version manager

module version_manager
  import porphyry_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   reset_next,
  input  logic                   test_enable,

  input  logic                   cmt_valid,
  output logic                   cmt_ready,
  input  logic [15:0]            cmt_data,

  input  logic [N_LANES*3-1:0]   lane_state,
  output logic [N_LANES-1:0]     lane_hold,
  output logic [N_LANES-1:0]     lane_restore_done,
  output logic [2:0]             restore_level,
  output logic [N_LANES-1:0]     lane_copy_read_enable,
  output logic [6:0]             lane_copy_read_address,
  input  logic [N_LANES*56-1:0]  lane_copy_read_data,
  output logic [N_LANES-1:0]     lane_copy_write_enable,
  output logic [6:0]             lane_copy_write_address,
  output logic [55:0]            lane_copy_write_data,
  input  logic [N_LANES*128-1:0] lane_dirty,
  output logic [N_LANES-1:0]     lane_dirty_load,
  output logic [127:0]           lane_dirty_load_value,

  input  logic                   init_valid,
  input  logic [6:0]             init_address,
  input  logic [55:0]            init_data,
  output logic                   init_done,

  output logic                   busy,
  output logic                   command_done,
  output logic                   bad_command,
  output logic                   idle_lane,
  output logic                   word_moved
);

  // Objects are the twelve stores (entry[d] at d, best[d] at LEVELS + d)
  // followed by the lanes.
  localparam int OBJECTS = STORES + N_LANES;
  localparam int OBJECT_BITS = $clog2(OBJECTS);
  localparam logic [OBJECT_BITS-1:0] ENTRY_ZERO = '0;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WAIT,
    STATE_HOLD,
    STATE_CHECK,
    STATE_PLAN,
    STATE_COPY,
    STATE_RELEASE
  } state_t;

  state_t state;
  logic ready;

  logic [1:0] command_opcode;
  logic [2:0] command_level;
  logic [2:0] command_lane;
  logic [7:0] command_mask;

  logic tag_valid [OBJECTS];
  logic [OBJECT_BITS-1:0] tag_root [OBJECTS];
  logic [WORDS-1:0] store_dirty [STORES];
  logic copy_full;
  logic copy_root;

  logic [N_LANES-1:0] hold;
  logic [N_LANES-1:0] restore_done;
  logic [2:0] done_level;
  logic [N_LANES-1:0] dirty_load;
  logic [WORDS-1:0] dirty_load_value;
  logic init_write_pending;
  logic done_pulse;
  logic bad_pulse;
  logic idle_pulse;

  logic restore;
  logic [3:0] store_index;
  logic [N_LANES-1:0] named_lanes;
  logic [N_LANES-1:0] active_lanes;
  logic named_active;
  logic malformed;
  logic names_idle;
  logic [OBJECT_BITS-1:0] source_object;
  logic [OBJECTS-1:0] destination_objects;
  logic source_valid;
  logic [OBJECT_BITS-1:0] source_root;
  logic full_copy;
  logic [WORDS-1:0] command_store_dirty;
  logic [WORDS-1:0] source_dirty;
  logic [WORDS-1:0] destination_dirty;
  logic [WORDS-1:0] copy_words;
  logic init_accept;
  logic engine_start;
  logic engine_finished;

  logic [STORES-1:0] store_enable;
  logic store_write_enable;
  logic [6:0] store_address;
  logic [63:0] store_write_data;
  logic [STORES*WORD_BITS-1:0] store_read_data;

  // Decode the held command
  assign restore = (command_opcode == OP_RESTORE_ENTRY) || (command_opcode == OP_RESTORE_BEST);
  assign store_index = ((command_opcode == OP_RESTORE_BEST) || (command_opcode == OP_COMMIT)) ? 4'(LEVELS) + 4'(command_level) : 4'(command_level);

  assign named_lanes = restore ? command_mask[N_LANES-1:0] : N_LANES'(1) << command_lane;

  always_comb begin
    malformed = 1'b0;
    if (int'(command_level) >= LEVELS) begin
      malformed = 1'b1;
    end
    if (restore && ((command_mask == '0) || ((command_mask >> N_LANES) != '0))) begin
      malformed = 1'b1;
    end
    if (!restore && (int'(command_lane) >= N_LANES)) begin
      malformed = 1'b1;
    end
  end

  // Find lanes that are streaming or draining
  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      active_lanes[lane] = (lane_state[lane * 3 +: 3] == LANE_STREAMING) || (lane_state[lane * 3 +: 3] == LANE_DRAINING);
    end
  end

  assign named_active = (named_lanes & active_lanes) != '0;
  assign names_idle = !restore && (lane_state[command_lane * 3 +: 3] == LANE_IDLE);

  // Name the copy source and destinations as objects
  assign source_object = restore ? OBJECT_BITS'(store_index) : OBJECT_BITS'(STORES) + OBJECT_BITS'(command_lane);

  always_comb begin
    destination_objects = '0;
    if (restore) begin
      destination_objects[STORES +: N_LANES] = command_mask[N_LANES-1:0];
    end else begin
      destination_objects[OBJECT_BITS'(store_index)] = 1'b1;
    end
  end

  // Choose a full or dirty copy from the base tags
  assign source_valid = tag_valid[source_object];
  assign source_root = tag_root[source_object];

  always_comb begin
    full_copy = !source_valid;
    for (int object = 0; object < OBJECTS; object++) begin
      if (destination_objects[object] && (!tag_valid[object] || (tag_root[object] != source_root))) begin
        full_copy = 1'b1;
      end
    end
  end

  always_comb begin
    command_store_dirty = '0;
    for (int store = 0; store < STORES; store++) begin
      if (store_index == 4'(store)) begin
        command_store_dirty = store_dirty[store];
      end
    end
  end

  always_comb begin
    destination_dirty = '0;
    if (restore) begin
      source_dirty = command_store_dirty;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (command_mask[lane]) begin
          destination_dirty = destination_dirty | lane_dirty[lane * WORDS +: WORDS];
        end
      end
    end else begin
      source_dirty = lane_dirty[command_lane * WORDS +: WORDS];
      destination_dirty = command_store_dirty;
    end
  end

  assign copy_words = copy_full ? '1 : source_dirty | destination_dirty;

  // Serve init writes between commands, ahead of a waiting command
  assign init_accept = init_valid && !init_write_pending && ((state == STATE_IDLE) || (state == STATE_DECODE) || (state == STATE_WAIT));
  assign engine_start = (state == STATE_PLAN);

  // Step through a command
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
      ready <= 1'b0;
      command_opcode <= '0;
      command_level <= '0;
      command_lane <= '0;
      command_mask <= '0;
      copy_full <= 1'b0;
      copy_root <= 1'b0;
      hold <= '0;
      restore_done <= '0;
      done_level <= '0;
      dirty_load <= '0;
      dirty_load_value <= '0;
      done_pulse <= 1'b0;
      bad_pulse <= 1'b0;
      idle_pulse <= 1'b0;
      init_write_pending <= 1'b0;
    end else begin
      restore_done <= '0;
      dirty_load <= '0;
      done_pulse <= 1'b0;
      bad_pulse <= 1'b0;
      idle_pulse <= 1'b0;
      init_write_pending <= init_accept;
      ready <= 1'b0;

      case (state)
        STATE_IDLE: begin
          ready <= !reset_next;
          if (cmt_valid && cmt_ready) begin
            command_opcode <= cmt_data[15:14];
            command_level <= cmt_data[13:11];
            command_lane <= cmt_data[10:8];
            command_mask <= cmt_data[7:0];
            ready <= 1'b0;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (malformed) begin
            bad_pulse <= 1'b1;
            ready <= !reset_next;
            state <= STATE_IDLE;
          end else if (names_idle) begin
            idle_pulse <= 1'b1;
            ready <= !reset_next;
            state <= STATE_IDLE;
          end else begin
            state <= STATE_WAIT;
          end
        end

        // An init write that is still asserting init_valid in its own write
        // cycle also keeps the command waiting, which costs one cycle.
        STATE_WAIT: begin
          if (!init_valid && !init_write_pending && !named_active) begin
            hold <= named_lanes;
            state <= STATE_HOLD;
          end
        end

        // Tags cannot change from here to the end of the copy, because init
        // writes wait, so the copy decisions are registered early for timing.
        STATE_HOLD: begin
          copy_full <= full_copy;
          copy_root <= !source_valid;
          state <= STATE_CHECK;
        end

        // A lane can still take a bin in the first cycle of its hold, so the
        // states are checked once more and every hold is dropped if one moved.
        STATE_CHECK: begin
          if (named_active) begin
            hold <= '0;
            state <= STATE_WAIT;
          end else begin
            state <= STATE_PLAN;
          end
        end

        STATE_PLAN: begin
          dirty_load_value <= (restore && !copy_root) ? command_store_dirty : '0;
          state <= STATE_COPY;
        end

        STATE_COPY: begin
          if (engine_finished) begin
            done_pulse <= 1'b1;
            done_level <= command_level;
            if (restore) begin
              restore_done <= command_mask[N_LANES-1:0];
              dirty_load <= command_mask[N_LANES-1:0];
            end else if (copy_root) begin
              dirty_load <= named_lanes;
            end
            state <= STATE_RELEASE;
          end
        end

        STATE_RELEASE: begin
          hold <= '0;
          ready <= !reset_next;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Update base tags
  // Only a copy from an object with an invalid tag makes a root. A full copy
  // from a valid source passes its tag on as a dirty copy does, so later
  // copies between the same objects can stay dirty.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int object = 0; object < OBJECTS; object++) begin
        tag_valid[object] <= 1'b0;
        tag_root[object] <= '0;
      end
    end else if (init_accept) begin
      tag_valid[ENTRY_ZERO] <= 1'b0;
    end else if (state == STATE_RELEASE) begin
      for (int object = 0; object < OBJECTS; object++) begin
        if (copy_root) begin
          if (destination_objects[object] || (OBJECT_BITS'(object) == source_object)) begin
            tag_valid[object] <= 1'b1;
            tag_root[object] <= source_object;
          end else if (tag_root[object] == source_object) begin
            tag_valid[object] <= 1'b0;
          end
        end else if (destination_objects[object]) begin
          tag_valid[object] <= 1'b1;
          tag_root[object] <= source_root;
        end
      end
    end
  end

  // Update store dirty bits
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int store = 0; store < STORES; store++) begin
        store_dirty[store] <= '0;
      end
    end else if (state == STATE_RELEASE) begin
      for (int store = 0; store < STORES; store++) begin
        if (store_index == 4'(store)) begin
          if (copy_root) begin
            store_dirty[store] <= '0;
          end else if (!restore) begin
            store_dirty[store] <= source_dirty;
          end
        end
      end
    end
  end

  // Move words between the stores and the lanes
  copy_engine #(
    .N_LANES(N_LANES)
  ) u_copy (
    .clock(clock),
    .reset(reset),
    .start(engine_start),
    .words(copy_words),
    .restore(restore),
    .store_index(store_index),
    .lane_index(command_lane),
    .lane_mask(command_mask[N_LANES-1:0]),
    .finished(engine_finished),
    .word_moved(word_moved),
    .init_write(init_accept),
    .init_address(init_address),
    .init_data(init_data),
    .store_enable(store_enable),
    .store_write_enable(store_write_enable),
    .store_address(store_address),
    .store_write_data(store_write_data),
    .store_read_data(store_read_data),
    .lane_copy_read_enable(lane_copy_read_enable),
    .lane_copy_read_address(lane_copy_read_address),
    .lane_copy_read_data(lane_copy_read_data),
    .lane_copy_write_enable(lane_copy_write_enable),
    .lane_copy_write_address(lane_copy_write_address),
    .lane_copy_write_data(lane_copy_write_data)
  );

  // Instantiate the level stores
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    sram_store u_entry (
      .clock(clock),
      .test_enable(test_enable),
      .enable(store_enable[level]),
      .write_enable(store_write_enable),
      .address(store_address),
      .write_data(store_write_data),
      .read_data(store_read_data[level * WORD_BITS +: WORD_BITS])
    );

    sram_store u_best (
      .clock(clock),
      .test_enable(test_enable),
      .enable(store_enable[LEVELS + level]),
      .write_enable(store_write_enable),
      .address(store_address),
      .write_data(store_write_data),
      .read_data(store_read_data[(LEVELS + level) * WORD_BITS +: WORD_BITS])
    );
  end

  // Drive the outputs
  assign cmt_ready = ready && !reset && !reset_next;
  assign busy = (state != STATE_IDLE);
  assign lane_hold = hold;
  assign lane_restore_done = restore_done;
  assign restore_level = done_level;
  assign lane_dirty_load = dirty_load;
  assign lane_dirty_load_value = dirty_load_value;
  assign init_done = init_write_pending;
  assign command_done = done_pulse;
  assign bad_command = bad_pulse;
  assign idle_lane = idle_pulse;

endmodule
