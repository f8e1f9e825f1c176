// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 128;
  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int longest = 0;
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0] random_state = 32'h2545_f491;
  int failures = 0;

  // Drive scan_clk on both clock ports and hold every other input idle
  porphyry dut (
    .core_clk(scan_clk),
    .axi_clk(scan_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .bin_valid('0),
    .bin_ready(),
    .bin_data('0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .cmt_valid(1'b0),
    .cmt_ready(),
    .cmt_data('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Return the next bit of the pattern
  function automatic logic [CHAINS-1:0] next_bits();
    for (int step = 0; step < 3; step++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
    return random_state[CHAINS-1:0];
  endfunction

  // Find the delay and polarity at which a chain gives the pattern back
  task automatic measure(input int chain, output int found, output int inverted);
    found = 0;
    inverted = 0;
    for (int delay = 1; delay <= cycles - WINDOW && found == 0; delay++) begin
      int equal = 0;
      int opposite = 0;
      for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
        logic [CHAINS-1:0] output_bits;
        logic [CHAINS-1:0] input_bits;
        output_bits = seen[cycle];
        input_bits = sent[cycle - delay + 1];
        if (output_bits[chain] === input_bits[chain]) begin
          equal++;
        end else if (output_bits[chain] === ~input_bits[chain]) begin
          opposite++;
        end
      end
      if (equal == WINDOW || opposite == WINDOW) begin
        found = delay;
        inverted = opposite == WINDOW;
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), given)) begin
        $display("FAIL scan_shift: no parity given for chain %0d", chain);
        $fatal(1);
      end
      parity[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + WINDOW;
    sent = new[cycles];
    seen = new[cycles];

    // Shift the pattern in, one bit per chain each cycle
    $display("scan_shift: shifting %0d cycles of %0.1f ns with scan_en high", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = next_bits();
      scan_in = sent[cycle];
      @(posedge scan_clk);
      #(PERIOD / 2);
      seen[cycle] = scan_out;
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d, scan_out %b", cycle, scan_out);
      end
    end

    // Compare each chain with its order file
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int inverted;
      measure(chain, found, inverted);
      if (found == 0) begin
        $display("scan_shift: chain %0d MISS, pattern not returned (expected %0d stages)", chain, length[chain]);
        failures++;
      end else if (found != length[chain] || inverted != parity[chain]) begin
        $display("scan_shift: chain %0d MISS, %0d stages %0s, expected %0d stages %0s", chain,
                 found, inverted ? "inverting" : "non-inverting", length[chain],
                 parity[chain] ? "inverting" : "non-inverting");
        failures++;
      end else begin
        $display("scan_shift: chain %0d ok, %0d stages %0s", chain, found,
                 inverted ? "inverting" : "non-inverting");
      end
    end

    if (failures > 0) begin
      $display("FAIL scan_shift: %0d of %0d chains missed", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan_shift: %0d chains shift their pattern through, longest %0d stages", CHAINS, longest);
    $finish;
  end

endmodule
