// Macro activity harness

`timescale 1ns/1ps

module macro_power_tb;

  localparam int N_LANES = 8;
  localparam int STALL_CYCLES = 100000;

  // Stream records
  class Candidate;
    logic [31:0] rate;
    logic [15:0] payloads[$];
    int gaps[$];
    int command_guard;
  endclass

  // Queue methods are kept inside a class because Verilator 5.046 loses
  // pop_front on an indexed array of queues after loop unrolling.
  class CandidateQueue;
    Candidate items[$];

    function void put(Candidate item);
      items.push_back(item);
    endfunction

    function Candidate take();
      return items.pop_front();
    endfunction

    function Candidate peek();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class Command;
    logic [15:0] data;
    logic [N_LANES-1:0] names;
    int candidate_guard[N_LANES];
  endclass

  class Access;
    bit write;
    bit read;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0] write_strobe;
    logic [11:0] read_address;
  endclass

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [N_LANES-1:0] bin_valid;
  logic [N_LANES-1:0] bin_ready;
  logic [16*N_LANES-1:0] bin_data;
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

  porphyry #(.N_LANES(N_LANES)) dut (.*);

  always #0.5 core_clk = ~core_clk;
  always #1.0 axi_clk = ~axi_clk;

  // Shared progress counters
  CandidateQueue lane_queue[N_LANES];
  Command command_queue[$];
  Access access_queue[$];
  int commands_issued[N_LANES];
  int commands_completed[N_LANES];
  int candidates_issued[N_LANES];
  wire [31:0] candidates_offered[N_LANES];
  wire [31:0] lane_rate[N_LANES];
  logic [31:0] rates_expected[$];
  int rates_wrong = 0;
  int results_expected = 0;
  int results_taken = 0;
  int res_hold = 0;
  bit access_busy = 1'b0;
  bit command_busy = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  longint window_start = 0;
  longint window_end = 0;
  logic counting = 1'b0;

  // Open the window at the first bin, check results in order, hold res_ready when asked
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if ((|(bin_valid & bin_ready)) || (res_valid && res_ready) || (cmt_valid && cmt_ready)
        || (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
      last_progress <= cycle;
    end
    if ((|(bin_valid & bin_ready)) && window_start == 0) begin
      counting <= 1'b1;
      window_start <= cycle;
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (bin_valid[lane] && bin_ready[lane] && bin_data[16*lane]) begin
        rates_expected.push_back(lane_rate[lane]);
      end
    end
    if (res_valid && res_ready) begin
      results_taken <= results_taken + 1;
      if (rates_expected.size() == 0 || res_data != rates_expected.pop_front()) begin
        rates_wrong <= rates_wrong + 1;
      end
    end
    if (res_hold > 0) begin
      res_hold <= res_hold - 1;
      res_ready <= 1'b0;
    end else begin
      res_ready <= 1'b1;
    end
  end

  // Lane drivers
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_driver
    Candidate current;
    int index = 0;
    int gap = 0;
    int offered = 0;
    logic valid = 1'b0;
    logic [15:0] payload = '0;
    logic [31:0] rate = '0;

    assign bin_valid[lane] = valid;
    assign bin_data[16*lane +: 16] = payload;
    assign candidates_offered[lane] = offered;
    assign lane_rate[lane] = rate;

    always @(posedge core_clk) begin
      if (valid && bin_ready[lane]) begin
        index = index + 1;
        if (index == current.payloads.size()) begin
          offered <= offered + 1;
          current = null;
        end else begin
          gap = current.gaps[index];
        end
      end
      if (current == null && lane_queue[lane].size() > 0) begin
        if (lane_queue[lane].peek().command_guard <= commands_completed[lane]) begin
          current = lane_queue[lane].take();
          rate <= current.rate;
          index = 0;
          gap = current.gaps[0];
        end
      end
      if (current == null) begin
        valid <= 1'b0;
      end else if (gap > 0) begin
        gap = gap - 1;
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
        payload <= current.payloads[index];
      end
    end
  end

  // Commit port
  Command command_current;
  Command command_running;
  bit command_accepted_last = 1'b0;

  always @(posedge core_clk) begin
    if (command_running != null && !command_accepted_last && cmt_ready) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (command_running.names[lane]) begin
          commands_completed[lane] = commands_completed[lane] + 1;
        end
      end
      command_running = null;
    end
    command_accepted_last = 1'b0;
    if (cmt_valid && cmt_ready) begin
      command_running = command_current;
      command_current = null;
      command_accepted_last = 1'b1;
      cmt_valid <= 1'b0;
    end
    if (command_current == null && command_queue.size() > 0) begin
      bit ready;
      ready = 1'b1;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (command_queue[0].names[lane] && candidates_offered[lane] < command_queue[0].candidate_guard[lane]) begin
          ready = 1'b0;
        end
      end
      if (ready) begin
        command_current = command_queue.pop_front();
        cmt_data <= command_current.data;
        cmt_valid <= 1'b1;
      end
    end
    command_busy = command_current != null || command_running != null;
  end

  // AXI master, one access at a time
  Access access_current;
  bit write_answered;
  bit read_answered;

  always @(posedge axi_clk) begin
    if (access_current != null) begin
      if (s_axi_awvalid && s_axi_awready) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_answered = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_answered = 1'b1;
      end
      if (write_answered && read_answered) begin
        access_current = null;
      end
    end
    if (access_current == null && access_queue.size() > 0) begin
      access_current = access_queue.pop_front();
      write_answered = !access_current.write;
      read_answered = !access_current.read;
      s_axi_awaddr <= access_current.write_address;
      s_axi_wdata <= access_current.write_data;
      s_axi_wstrb <= access_current.write_strobe;
      s_axi_araddr <= access_current.read_address;
      s_axi_awvalid <= access_current.write;
      s_axi_wvalid <= access_current.write;
      s_axi_arvalid <= access_current.read;
    end
    access_busy = access_current != null;
  end

  // Return when every earlier line is done
  task automatic wait_quiet();
    bit quiet;
    do begin
      @(posedge core_clk);
      quiet = !access_busy && access_queue.size() == 0 && !command_busy && command_queue.size() == 0
              && results_taken == results_expected;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (candidates_offered[lane] != candidates_issued[lane]) begin
          quiet = 1'b0;
        end
      end
      if (cycle - last_progress > STALL_CYCLES && !quiet) begin
        $display("macro_power: waiting for %0d accesses, %0d commands, %0d of %0d results",
                 access_queue.size() + access_busy, command_queue.size() + command_busy,
                 results_taken, results_expected);
        $display("FAIL macro_power: no progress for %0d cycles at cycle %0d", STALL_CYCLES, cycle);
        $fatal(1);
      end
    end while (!quiet);
  endtask

  // Read the stream and hand each line to its interface
  initial begin
    string path;
    string line;
    string operation;
    int file;
    int number = 0;
    int lines = 0;

    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_queue[lane] = new();
    end
    if (!$value$plusargs("stream=%s", path)) begin
      $display("FAIL macro_power: no +stream= given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL macro_power: cannot open %s", path);
      $fatal(1);
    end

    // Release both resets with the clocks running
    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);
    last_progress = cycle;

    while ($fgets(line, file) != 0) begin
      int fields;
      number++;
      fields = $sscanf(line, "%s", operation);
      if (fields != 1 || operation.substr(0, 0) == "#") begin
        continue;
      end
      lines++;
      if (operation == "axi_write" || operation == "axi_read" || operation == "axi_write_read") begin
        automatic Access access = new();
        int ignored;
        int expected;
        access.write = operation != "axi_read";
        access.read = operation != "axi_write";
        if (operation == "axi_write") begin
          expected = 5;
          fields = $sscanf(line, "%s %h %h %h %h", operation, access.write_address, access.write_data,
                           access.write_strobe, ignored);
        end else if (operation == "axi_read") begin
          expected = 4;
          fields = $sscanf(line, "%s %h %h %h", operation, access.read_address, ignored, ignored);
        end else begin
          expected = 8;
          fields = $sscanf(line, "%s %h %h %h %h %h %h %h", operation, access.write_address,
                           access.write_data, access.write_strobe, ignored, access.read_address,
                           ignored, ignored);
        end
        if (fields != expected) begin
          $display("FAIL macro_power: line %0d cannot be parsed: %s", number, line);
          $fatal(1);
        end
        access_queue.push_back(access);
      end else if (operation == "cmd") begin
        automatic Command command = new();
        if ($sscanf(line, "%s %h", operation, command.data) != 2) begin
          $display("FAIL macro_power: line %0d cannot be parsed: %s", number, line);
          $fatal(1);
        end
        command.names = '0;
        if (command.data[15:14] < 2) begin
          command.names = command.data[N_LANES-1:0];
        end else if (command.data[10:8] < N_LANES) begin
          command.names[command.data[10:8]] = 1'b1;
        end
        for (int lane = 0; lane < N_LANES; lane++) begin
          command.candidate_guard[lane] = candidates_issued[lane];
          if (command.names[lane]) begin
            commands_issued[lane]++;
          end
        end
        command_queue.push_back(command);
      end else if (operation == "cand") begin
        automatic Candidate candidate = new();
        int lane;
        int offset;
        automatic int gap = 0;
        string token;
        if ($sscanf(line, "%s %d %h", operation, lane, candidate.rate) != 3 || lane < 0 || lane >= N_LANES) begin
          $display("FAIL macro_power: line %0d cannot be parsed: %s", number, line);
          $fatal(1);
        end
        offset = 0;
        for (int field = 0; field < 3; field++) begin
          while (line.getc(offset) == " ") offset++;
          while (offset < line.len() && line.getc(offset) != " ") offset++;
        end
        while (offset < line.len()) begin
          int start;
          while (offset < line.len() && (line.getc(offset) == " " || line.getc(offset) == "\n")) offset++;
          if (offset >= line.len()) begin
            break;
          end
          start = offset;
          while (offset < line.len() && line.getc(offset) != " " && line.getc(offset) != "\n") offset++;
          token = line.substr(start, offset - 1);
          if (token.getc(0) == "w") begin
            gap = token.substr(1, token.len() - 1).atoi();
          end else begin
            for (int position = 0; position < token.len(); position++) begin
              byte character;
              character = token.getc(position);
              if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f"))
                  || token.len() != 4) begin
                $display("FAIL macro_power: line %0d, bin %s cannot be parsed", number, token);
                $fatal(1);
              end
            end
            candidate.payloads.push_back(token.atohex());
            candidate.gaps.push_back(gap);
            gap = 0;
          end
        end
        if (candidate.payloads.size() == 0) begin
          $display("FAIL macro_power: line %0d has no bins", number);
          $fatal(1);
        end
        candidate.command_guard = commands_issued[lane];
        lane_queue[lane].put(candidate);
        candidates_issued[lane]++;
        results_expected++;
      end else if (operation == "sync") begin
        wait_quiet();
      end else if (operation == "res_hold") begin
        int count;
        void'($sscanf(line, "%s %d", operation, count));
        res_hold = count;
      end else if (operation == "idle") begin
        int count;
        void'($sscanf(line, "%s %d", operation, count));
        repeat (count) @(posedge core_clk);
      end else begin
        $display("FAIL macro_power: line %0d, %s is not supported in a power stream", number, operation);
        $fatal(1);
      end
    end
    $fclose(file);
    wait_quiet();

    counting = 1'b0;
    window_end = cycle;
    $display("macro_power: %0d lines, %0d results, window %0d cycles from cycle %0d",
             lines, results_taken, window_end - window_start, window_start);
    $display("macro_power: %0d of %0d results differ from the stream's rates", rates_wrong, results_taken);
    $display("WINDOW %0d", window_end - window_start);
    $finish;
  end

endmodule

// Edge and toggle counters, bound into every macro model

module edge_counter #(
  parameter string PIN = "",
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value,
  input logic counting
);

  longint rises = 0;
  longint falls = 0;
  logic [WIDTH-1:0] previous = '0;

  always @(value) begin
    if (counting) begin
      rises = rises + $countones(value & ~previous);
      falls = falls + $countones(~value & previous);
    end
    previous = value;
  end

  final begin
    $display("ACTIVITY %m %s %0d %0d", PIN, rises, falls);
  end

endmodule

module regfile_activity (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in,
  input logic [6:0] raddr_in,
  input logic [6:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  edge_counter #(.PIN("rclk")) u_rclk (.value(rclk), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("wclk")) u_wclk (.value(wclk), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("ren_in")) u_ren (.value(ren_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("wen_in")) u_wen (.value(wen_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("raddr_in"), .WIDTH(7)) u_raddr (.value(raddr_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("waddr_in"), .WIDTH(7)) u_waddr (.value(waddr_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("wdata_in"), .WIDTH(64)) u_wdata (.value(wdata_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("wmask_in"), .WIDTH(64)) u_wmask (.value(wmask_in), .counting(macro_power_tb.counting));

endmodule

module store_activity (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [6:0] addr_in,
  input logic [63:0] wd_in
);

  edge_counter #(.PIN("clk")) u_clk (.value(clk), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("ce_in")) u_ce (.value(ce_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("we_in")) u_we (.value(we_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("addr_in"), .WIDTH(7)) u_addr (.value(addr_in), .counting(macro_power_tb.counting));
  edge_counter #(.PIN("wd_in"), .WIDTH(64)) u_wd (.value(wd_in), .counting(macro_power_tb.counting));

endmodule

bind fakeregfile_128x64 regfile_activity u_activity (.*);
bind fakeram7_128x64 store_activity u_activity (.*);
