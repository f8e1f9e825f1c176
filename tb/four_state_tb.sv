// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int N_LANES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [N_LANES-1:0] bin_valid = '0;
  logic [N_LANES-1:0] bin_ready;
  logic [16*N_LANES-1:0] bin_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [31:0] res_data;
  logic cmt_valid = 1'b0;
  logic cmt_ready;
  logic [15:0] cmt_data = '0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [N_LANES+10:0] controls;

  int cycle = 0;
  int unknown_cycles = 0;
  bit checking = 1'b0;

  porphyry #(.N_LANES(N_LANES)) dut (.*);

  // Clocks with aligned rising edges
  always #0.5 core_clk = ~core_clk;
  always #1.0 axi_clk = ~axi_clk;

  assign controls = {bin_ready, res_valid, cmt_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                     s_axi_arready, s_axi_rvalid, s_axi_rresp};

  // Check the control outputs at every core edge after release
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ((^controls) === 1'bx) begin
        if (unknown_cycles < 5) begin
          $display("four_state: cycle %0d unknown control output: bin_ready %b res_valid %b cmt_ready %b",
                   cycle, bin_ready, res_valid, cmt_ready);
          $display("four_state:   awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                   s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
        unknown_cycles <= unknown_cycles + 1;
      end
    end
  end

  // Write one register and wait for the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    while (!s_axi_bvalid) @(posedge axi_clk);
    $display("four_state: write %03h = %08h, bresp %0d", address, data, s_axi_bresp);
  endtask

  // Read one register and wait for the data
  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    while (!s_axi_rvalid) @(posedge axi_clk);
    $display("four_state: read %03h = %08h, rresp %0d", address, s_axi_rdata, s_axi_rresp);
  endtask

  // Offer one command until it is taken
  task automatic command(input logic [15:0] data);
    @(posedge core_clk);
    cmt_data <= data;
    cmt_valid <= 1'b1;
    do @(posedge core_clk); while (!cmt_ready);
    cmt_valid <= 1'b0;
    $display("four_state: command %04h taken at cycle %0d", data, cycle);
  endtask

  // Stream bins into lane 0, the last one marked
  task automatic stream(input int count);
    for (int index = 0; index < count; index++) begin
      bin_data[15:0] <= {7'd0, index[0], 1'b1, 3'd0, 3'd1, index == count - 1};
      bin_valid[0] <= 1'b1;
      do @(posedge core_clk); while (!bin_ready[0]);
    end
    bin_valid[0] <= 1'b0;
    $display("four_state: %0d bins streamed into lane 0", count);
  endtask

  initial begin
    // Hold both resets with the clocks running
    $display("four_state: resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    @(posedge core_clk);
    checking = 1'b1;

    // Idle inputs
    $display("four_state: resets released, %0d idle cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // A few accesses
    $display("four_state: accesses");
    axi_read(12'h000);
    axi_write(12'h004, 32'h1234_5678);
    axi_read(12'h004);
    axi_write(12'h400, 32'h0000_0007);
    command(16'h0001);
    wait (cmt_ready);
    @(posedge core_clk);
    stream(12);
    wait (res_valid);
    $display("four_state: result %08h at cycle %0d", res_data, cycle);
    axi_read(12'h00C);
    axi_read(12'h014);
    repeat (TAIL_CYCLES) @(posedge core_clk);

    if (unknown_cycles > 0) begin
      $display("FAIL four_state: control outputs unknown in %0d of %0d cycles after release",
               unknown_cycles, cycle - RESET_CYCLES - 1);
      $fatal(1);
    end
    $display("PASS four_state: no unknown control output in %0d cycles after release",
             cycle - RESET_CYCLES - 1);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FAIL four_state: no end after 20000 ns at cycle %0d", cycle);
    $fatal(1);
  end

endmodule
