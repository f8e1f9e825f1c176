// Porphyry-CRE top level

module porphyry #(
  parameter int N_LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   core_rst_n,
  input  logic                   axi_rst_n,

  // bins
  input  logic [N_LANES-1:0]     bin_valid,
  output logic [N_LANES-1:0]     bin_ready,
  input  logic [16*N_LANES-1:0]  bin_data,

  // results
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_data,

  // commands
  input  logic                   cmt_valid,
  output logic                   cmt_ready,
  input  logic [15:0]            cmt_data,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // scan
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  logic                    core_reset;
  logic                    core_reset_next;
  logic                    axi_reset;
  logic                    axi_reset_next;

  logic [N_LANES-1:0]      slot_valid;
  logic [N_LANES*32-1:0]   slot_data;
  logic [N_LANES-1:0]      slot_take;
  logic [N_LANES*3-1:0]    lane_state;
  logic [N_LANES-1:0]      bin_accepted;
  logic [N_LANES-1:0]      level_error;

  logic [N_LANES-1:0]      lane_hold;
  logic [N_LANES-1:0]      lane_restore_done;
  logic [2:0]              restore_level;
  logic [N_LANES-1:0]      lane_copy_read_enable;
  logic [6:0]              lane_copy_read_address;
  logic [N_LANES*56-1:0]   lane_copy_read_data;
  logic [N_LANES-1:0]      lane_copy_write_enable;
  logic [6:0]              lane_copy_write_address;
  logic [55:0]             lane_copy_write_data;
  logic [N_LANES*128-1:0]  lane_dirty;
  logic [N_LANES-1:0]      lane_dirty_load;
  logic [127:0]            lane_dirty_load_value;

  logic [5:0]              slice_qp;
  logic                    init_request_valid;
  logic [6:0]              init_request_address;
  logic [27:0]             init_request_values;
  logic                    init_result_valid;
  logic [6:0]              init_address;
  logic [55:0]             init_data;
  logic                    init_valid;
  logic                    init_done;
  logic                    busy;
  logic                    command_done;
  logic                    bad_command;
  logic                    idle_lane;
  logic                    word_moved;

  // Tie off scan outputs until the flow stitches the chains
  assign scan_out = '0;

  // Synchronize both resets
  reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n_raw(core_rst_n),
    .reset_next(core_reset_next),
    .reset(core_reset)
  );

  reset_sync u_axi_reset (
    .clock(axi_clk),
    .reset_n_raw(axi_rst_n),
    .reset_next(axi_reset_next),
    .reset(axi_reset)
  );

  // Build the update lanes
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    update_lane #(
      .LANE(lane)
    ) u_lane (
      .clock(core_clk),
      .reset(core_reset),
      .reset_next(core_reset_next),
      .test_enable(scan_en),
      .bin_valid(bin_valid[lane]),
      .bin_ready(bin_ready[lane]),
      .bin_data(bin_data[16*lane +: 16]),
      .result_valid(slot_valid[lane]),
      .result_data(slot_data[32*lane +: 32]),
      .result_take(slot_take[lane]),
      .state(lane_state[3*lane +: 3]),
      .bin_accepted(bin_accepted[lane]),
      .level_error(level_error[lane]),
      .hold(lane_hold[lane]),
      .restore_done(lane_restore_done[lane]),
      .restore_level(restore_level),
      .copy_read_enable(lane_copy_read_enable[lane]),
      .copy_read_address(lane_copy_read_address),
      .copy_read_data(lane_copy_read_data[56*lane +: 56]),
      .copy_write_enable(lane_copy_write_enable[lane]),
      .copy_write_address(lane_copy_write_address),
      .copy_write_data(lane_copy_write_data),
      .dirty(lane_dirty[128*lane +: 128]),
      .dirty_load(lane_dirty_load[lane]),
      .dirty_load_value(lane_dirty_load_value)
    );
  end

  // Connect the version manager
  version_manager #(
    .N_LANES(N_LANES)
  ) u_version_manager (
    .clock(core_clk),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .test_enable(scan_en),
    .cmt_valid(cmt_valid),
    .cmt_ready(cmt_ready),
    .cmt_data(cmt_data),
    .lane_state(lane_state),
    .lane_hold(lane_hold),
    .lane_restore_done(lane_restore_done),
    .restore_level(restore_level),
    .lane_copy_read_enable(lane_copy_read_enable),
    .lane_copy_read_address(lane_copy_read_address),
    .lane_copy_read_data(lane_copy_read_data),
    .lane_copy_write_enable(lane_copy_write_enable),
    .lane_copy_write_address(lane_copy_write_address),
    .lane_copy_write_data(lane_copy_write_data),
    .lane_dirty(lane_dirty),
    .lane_dirty_load(lane_dirty_load),
    .lane_dirty_load_value(lane_dirty_load_value),
    .init_valid(init_valid),
    .init_address(init_address),
    .init_data(init_data),
    .init_done(init_done),
    .busy(busy),
    .command_done(command_done),
    .bad_command(bad_command),
    .idle_lane(idle_lane),
    .word_moved(word_moved)
  );

  // Merge results in age order
  result_merge #(
    .N_LANES(N_LANES)
  ) u_result_merge (
    .clock(core_clk),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_take(slot_take),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // Keep the initializer result on init_address and init_data until the
  // next init write, because the version manager reads it only while
  // init_valid is held.
  context_init u_context_init (
    .clock(core_clk),
    .reset(core_reset),
    .qp(slice_qp),
    .request_valid(init_request_valid),
    .request_address(init_request_address),
    .request_values(init_request_values),
    .result_valid(init_result_valid),
    .result_address(init_address),
    .result_data(init_data)
  );

  // Connect the register block
  axi_regs #(
    .N_LANES(N_LANES)
  ) u_axi_regs (
    .axi_clock(axi_clk),
    .axi_reset(axi_reset),
    .axi_reset_next(axi_reset_next),
    .core_clock(core_clk),
    .core_reset(core_reset),
    .core_reset_next(core_reset_next),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .slice_qp(slice_qp),
    .init_request_valid(init_request_valid),
    .init_request_address(init_request_address),
    .init_request_values(init_request_values),
    .init_result_valid(init_result_valid),
    .init_valid(init_valid),
    .init_done(init_done),
    .lane_state(lane_state),
    .busy(busy),
    .level_error(level_error),
    .bin_accepted(bin_accepted),
    .bad_command(bad_command),
    .idle_lane(idle_lane),
    .command_done(command_done),
    .word_moved(word_moved)
  );

endmodule
