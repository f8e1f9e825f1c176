// Porphyry shared constants

package porphyry_pkg;

  // Store geometry
  localparam int WORDS = 128;
  localparam int ADDRESS_BITS = 7;
  localparam int DATA_BITS = 56;
  localparam int WORD_BITS = 64;
  localparam int LEVELS = 6;
  localparam int STORES = 12;

  // Lane states
  localparam logic [2:0] LANE_IDLE = 3'd0;
  localparam logic [2:0] LANE_BOUND = 3'd1;
  localparam logic [2:0] LANE_STREAMING = 3'd2;
  localparam logic [2:0] LANE_DRAINING = 3'd3;
  localparam logic [2:0] LANE_DONE = 3'd4;

  // Command opcodes
  localparam logic [1:0] OP_RESTORE_ENTRY = 2'd0;
  localparam logic [1:0] OP_RESTORE_BEST = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_SAVE_ENTRY = 2'd3;

endpackage
