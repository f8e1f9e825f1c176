// Version copy engine

module copy_engine
  import porphyry_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                         clock,
  input  logic                         reset,

  // copy request, held until finished except start and words
  input  logic                         start,
  input  logic [WORDS-1:0]             words,
  input  logic                         restore,
  input  logic [3:0]                   store_index,
  input  logic [2:0]                   lane_index,
  input  logic [N_LANES-1:0]           lane_mask,
  output logic                         finished,
  output logic                         word_moved,

  // init write into entry[0]
  input  logic                         init_write,
  input  logic [6:0]                   init_address,
  input  logic [55:0]                  init_data,

  // level stores
  output logic [STORES-1:0]            store_enable,
  output logic                         store_write_enable,
  output logic [6:0]                   store_address,
  output logic [63:0]                  store_write_data,
  input  logic [STORES*WORD_BITS-1:0]  store_read_data,

  // lane regfiles
  output logic [N_LANES-1:0]           lane_copy_read_enable,
  output logic [6:0]                   lane_copy_read_address,
  input  logic [N_LANES*DATA_BITS-1:0] lane_copy_read_data,
  output logic [N_LANES-1:0]           lane_copy_write_enable,
  output logic [6:0]                   lane_copy_write_address,
  output logic [55:0]                  lane_copy_write_data
);

  localparam int GROUPS = WORDS / 8;

  logic active;
  logic phase;
  logic [WORDS-1:0] pending;
  logic [GROUPS-1:0] group_any;
  logic [2:0] group_first [GROUPS];
  logic issue_valid;
  logic fetch_valid;
  logic write_valid;
  logic [6:0] fetch_address;
  logic [55:0] store_data;

  logic [3:0] first_group;
  logic [6:0] next_word;
  logic pick;
  logic [55:0] store_word;
  logic [55:0] lane_word;

  // Find the lowest set bit of an 8-bit or 16-bit group by halving
  function automatic logic [2:0] lowest_of_8(input logic [7:0] bits);
    logic [2:0] half;
    lowest_of_8[2] = ~|bits[3:0];
    half = lowest_of_8[2] ? bits[6:4] : bits[2:0];
    lowest_of_8[1] = ~|half[1:0];
    lowest_of_8[0] = lowest_of_8[1] ? ~half[2] : ~half[0];
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [7:0] half;
    lowest_of_16[3] = ~|bits[7:0];
    half = lowest_of_16[3] ? bits[15:8] : bits[7:0];
    lowest_of_16[2:0] = lowest_of_8(half);
  endfunction

  // Pick the next word from the registered group scan
  assign first_group = lowest_of_16(group_any);
  assign next_word = {first_group, group_first[first_group]};
  assign pick = active && phase && (group_any != '0);

  assign finished = active && phase && (group_any == '0) && !issue_valid && !fetch_valid && !write_valid;
  assign word_moved = write_valid;

  // Select the source word on the spine
  assign store_word = store_read_data[store_index * WORD_BITS +: DATA_BITS];
  assign lane_word = lane_copy_read_data[lane_index * DATA_BITS +: DATA_BITS];

  assign store_write_data = {{(WORD_BITS - DATA_BITS){1'b0}}, store_data};

  // Scan the pending mask
  // The scan alternates a group pass and a pick pass, so a word issues every
  // other cycle and no macro port is clocked on two cycles in a row.
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      phase <= 1'b0;
      pending <= '0;
      group_any <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_first[group] <= '0;
      end
    end else if (start) begin
      active <= 1'b1;
      phase <= 1'b0;
      pending <= words;
    end else if (active) begin
      phase <= !phase;
      if (!phase) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_any[group] <= |pending[group * 8 +: 8];
          group_first[group] <= lowest_of_8(pending[group * 8 +: 8]);
        end
      end
      if (pick) begin
        pending[next_word] <= 1'b0;
      end
      if (finished) begin
        active <= 1'b0;
      end
    end
  end

  // Track words in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      write_valid <= 1'b0;
      fetch_address <= '0;
    end else begin
      issue_valid <= pick;
      fetch_valid <= issue_valid;
      write_valid <= fetch_valid;
      if (issue_valid) begin
        fetch_address <= restore ? store_address : lane_copy_read_address;
      end
    end
  end

  // Drive the store port
  always_ff @(posedge clock) begin
    if (reset) begin
      store_enable <= '0;
      store_write_enable <= 1'b0;
      store_address <= '0;
      store_data <= '0;
    end else begin
      store_enable <= '0;
      if (pick && restore) begin
        store_enable[store_index] <= 1'b1;
        store_write_enable <= 1'b0;
        store_address <= next_word;
      end
      if (fetch_valid && !restore) begin
        store_enable[store_index] <= 1'b1;
        store_write_enable <= 1'b1;
        store_address <= fetch_address;
        store_data <= lane_word;
      end
      if (init_write) begin
        store_enable[0] <= 1'b1;
        store_write_enable <= 1'b1;
        store_address <= init_address;
        store_data <= init_data;
      end
    end
  end

  // Drive the lane ports
  always_ff @(posedge clock) begin
    if (reset) begin
      lane_copy_read_enable <= '0;
      lane_copy_read_address <= '0;
      lane_copy_write_enable <= '0;
      lane_copy_write_address <= '0;
      lane_copy_write_data <= '0;
    end else begin
      lane_copy_read_enable <= '0;
      lane_copy_write_enable <= '0;
      if (pick && !restore) begin
        lane_copy_read_enable <= N_LANES'(1) << lane_index;
        lane_copy_read_address <= next_word;
      end
      if (fetch_valid && restore) begin
        lane_copy_write_enable <= lane_mask;
        lane_copy_write_address <= fetch_address;
        lane_copy_write_data <= store_word;
      end
    end
  end

endmodule
