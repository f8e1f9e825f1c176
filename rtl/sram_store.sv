// Level store wrapper

module sram_store (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic store_clock;

  // Gate the macro clock to its access cycles
  clock_gate u_gate (
    .clock(clock),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clock(store_clock)
  );

  fakeram7_128x64 u_macro (
    .clk(store_clock),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
