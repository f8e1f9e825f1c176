// AXI4-Lite register block

module axi_regs #(
  parameter int N_LANES = 6
) (
  input  logic                 axi_clock,
  input  logic                 axi_reset,
  input  logic                 axi_reset_next,
  input  logic                 core_clock,
  input  logic                 core_reset,
  input  logic                 core_reset_next,

  // AXI4-Lite slave
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // core side
  output logic [5:0]           slice_qp,
  output logic                 init_request_valid,
  output logic [6:0]           init_request_address,
  output logic [27:0]          init_request_values,
  input  logic                 init_result_valid,
  output logic                 init_valid,
  input  logic                 init_done,
  input  logic [N_LANES*3-1:0] lane_state,
  input  logic                 busy,
  input  logic [N_LANES-1:0]   level_error,
  input  logic [N_LANES-1:0]   bin_accepted,
  input  logic                 bad_command,
  input  logic                 idle_lane,
  input  logic                 command_done,
  input  logic                 word_moved
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4331;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST_START,
    REQUEST_WAIT,
    RESPOND
  } access_state_t;

  access_state_t state;
  logic [9:0]    address;
  logic          access_write;
  logic          core_side;
  logic          write_ready;
  logic          read_ready;
  logic          bvalid;
  logic          rvalid;
  logic [31:0]   write_data;
  logic [3:0]    write_strobe;
  logic [31:0]   scratch;
  logic          core_in_reset_held;
  logic          ready_allowed;
  logic          core_blocked;
  logic          write_fire;
  logic          read_fire;
  logic          request;
  logic          acknowledge;
  logic [31:0]   acknowledge_data;
  logic          core_in_reset;
  logic [31:0]   strobe_mask;

  // Decode the word address
  function automatic logic is_core_register(input logic [9:0] word);
    return (word >= 10'h002) && (word <= 10'h007);
  endfunction

  function automatic logic is_init(input logic [9:0] word);
    return word[9:7] == 3'b010;
  endfunction

  // Gate ready and valid outputs by both reset stages
  assign ready_allowed = ~axi_reset & ~axi_reset_next;

  // The core flag is re-registered on axi_clk before it gates a port,
  // because the raw flag changes at mid-cycle core edges and would leave
  // only about 100 ps before the output budget.
  assign core_blocked = core_side & core_in_reset_held;

  assign s_axi_awready = write_ready & ready_allowed & ~core_blocked;
  assign s_axi_wready = write_ready & ready_allowed & ~core_blocked;
  assign s_axi_arready = read_ready & ready_allowed & ~core_blocked;
  assign s_axi_bvalid = bvalid & ready_allowed;
  assign s_axi_rvalid = rvalid & ready_allowed;

  assign write_fire = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_fire = s_axi_arready & s_axi_arvalid;
  assign strobe_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};

  always_ff @(posedge axi_clock) begin
    if (axi_reset) begin
      core_in_reset_held <= 1'b1;
    end else begin
      core_in_reset_held <= core_in_reset;
    end
  end

  // Serve one access at a time, writes first
  always_ff @(posedge axi_clock) begin
    if (axi_reset) begin
      state <= IDLE;
      address <= '0;
      access_write <= 1'b0;
      core_side <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      write_data <= '0;
      write_strobe <= '0;
      scratch <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid) begin
            if (s_axi_wvalid) begin
              state <= WRITE_ACCEPT;
              address <= s_axi_awaddr[11:2];
              access_write <= 1'b1;
              core_side <= is_core_register(s_axi_awaddr[11:2]) | is_init(s_axi_awaddr[11:2]);
              write_ready <= 1'b1;
            end
          end else if (s_axi_arvalid) begin
            state <= READ_ACCEPT;
            address <= s_axi_araddr[11:2];
            access_write <= 1'b0;
            core_side <= is_core_register(s_axi_araddr[11:2]) | is_init(s_axi_araddr[11:2]);
            read_ready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          if (write_fire) begin
            write_ready <= 1'b0;
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
            if (address == 10'h000) begin
              state <= RESPOND;
              bvalid <= 1'b1;
              s_axi_bresp <= OKAY;
            end else if (address == 10'h001) begin
              state <= RESPOND;
              bvalid <= 1'b1;
              s_axi_bresp <= OKAY;
              scratch <= (scratch & ~strobe_mask) | (s_axi_wdata & strobe_mask);
            end else if (is_core_register(address)) begin
              state <= REQUEST_START;
            end else if (is_init(address) && s_axi_wstrb == 4'hF) begin
              state <= REQUEST_START;
            end else if (is_init(address)) begin
              state <= RESPOND;
              bvalid <= 1'b1;
              s_axi_bresp <= SLVERR;
            end else begin
              state <= RESPOND;
              bvalid <= 1'b1;
              s_axi_bresp <= DECERR;
            end
          end
        end

        READ_ACCEPT: begin
          if (read_fire) begin
            read_ready <= 1'b0;
            if (address == 10'h000) begin
              state <= RESPOND;
              rvalid <= 1'b1;
              s_axi_rresp <= OKAY;
              s_axi_rdata <= ID_VALUE;
            end else if (address == 10'h001) begin
              state <= RESPOND;
              rvalid <= 1'b1;
              s_axi_rresp <= OKAY;
              s_axi_rdata <= scratch;
            end else if (is_core_register(address)) begin
              state <= REQUEST_START;
            end else begin
              state <= RESPOND;
              rvalid <= 1'b1;
              s_axi_rresp <= is_init(address) ? SLVERR : DECERR;
              s_axi_rdata <= '0;
            end

          // Give way to a write while a core reset holds the read off
          end else if (s_axi_awvalid) begin
            read_ready <= 1'b0;
            if (s_axi_wvalid) begin
              state <= WRITE_ACCEPT;
              address <= s_axi_awaddr[11:2];
              access_write <= 1'b1;
              core_side <= is_core_register(s_axi_awaddr[11:2]) | is_init(s_axi_awaddr[11:2]);
              write_ready <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end

        // Raise the request only after the previous acknowledge has dropped.
        // A core reset seen here may already have marked the request as
        // taken, so the access is answered SLVERR without passing it on.
        REQUEST_START: begin
          if (core_in_reset) begin
            state <= RESPOND;
            bvalid <= access_write;
            rvalid <= ~access_write;
            s_axi_bresp <= SLVERR;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end else if (!acknowledge) begin
            state <= REQUEST_WAIT;
            request <= 1'b1;
          end
        end

        REQUEST_WAIT: begin
          if (acknowledge) begin
            state <= RESPOND;
            request <= 1'b0;
            bvalid <= access_write;
            rvalid <= ~access_write;
            s_axi_bresp <= OKAY;
            s_axi_rresp <= OKAY;
            s_axi_rdata <= acknowledge_data;
          end else if (core_in_reset) begin
            state <= RESPOND;
            request <= 1'b0;
            bvalid <= access_write;
            rvalid <= ~access_write;
            s_axi_bresp <= SLVERR;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  axi_core_regs #(
    .N_LANES(N_LANES)
  ) u_core (
    .clock(core_clock),
    .reset(core_reset),
    .reset_next(core_reset_next),
    .request(request),
    .request_write(access_write),
    .request_address(address),
    .request_data(write_data),
    .request_strobe(write_strobe),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .in_reset(core_in_reset),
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
