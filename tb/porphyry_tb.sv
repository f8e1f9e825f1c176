// Porphyry top-level testbench

module porphyry_tb;

  localparam int N_LANES = 8;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int LINE_TIMEOUT = 300000;
  localparam int CYCLE_LIMIT = 1000000;
  localparam int MISSING_RESULT_CYCLES = 1000;
  localparam int RESULT_LATENCY = 7;
  localparam int CORE_REFUSE_EDGE = 7;
  localparam int TAIL_CYCLES = 16;
  localparam int FULL_LOAD_CYCLES = 100;
  localparam logic [31:0] SLICE_QP_RESET = 32'd32;
  localparam logic [15:0] PROBE_BIN = 16'h0000;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // A lane that took its last bin cannot be rebound before its slot fills
  // (cycle 5) and at least one word is copied back, so bin_ready must stay
  // low for this many cycles even while a restore of the lane is pending.
  localparam int REBIND_CYCLES = 8;

  // A candidate that wins a race fills its result slot at the end of cycle 5
  // after its last bin, and the held command cannot copy before then.
  localparam int DRAIN_CYCLES = 6;

  // Case records
  typedef class Command;

  class Candidate;
    int line;
    int lane;
    logic [31:0] rate;
    logic [15:0] payloads[$];
    int gaps[$];
    int guard;
    int previous_guard;
    bit guard_is_restore;
    int next;
    bit started;
    int window_cycles;
    bit race;
    int offset;
    logic [31:0] rate_first;
    logic [31:0] rate_after;
    Command race_command;
    bit bin_first;
    int last_accept = -1;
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

    function void clear();
      items.delete();
    endfunction
  endclass

  class Command;
    int line;
    int order;
    logic [15:0] data;
    logic [N_LANES-1:0] names;
    bit restore;
    int cand_guard[N_LANES];
    Candidate race;
    int accept_cycle = -1;
  endclass

  class Access;
    int line;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] response;
    bit core_cut;
    bit unchecked;
    bit address_done;
    bit data_done;
    Access partner;
    bit ordered;
    bit offered;
    int seen_cycle = -1;
    int taken_cycle = -1;
    bit paired;
    bit after_read;
    int delay;
  endclass

  class Expected;
    int line;
    int lane;
    int cycle;
    logic [31:0] rate;
  endclass

  // Clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    $display("porphyry_tb: core_clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      {core_clk, axi_clk} = {1'b1, ~axi_clk};
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Design under test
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
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  porphyry dut (.*);

  // Run state
  string test_name = "";
  string lines[$];
  string words[$];
  int next_line = 0;
  int cycle = 0;
  bit failed = 1'b0;
  bit final_sync = 1'b0;
  bit finishing = 1'b0;
  int tail_left = 0;

  // Dispatcher waits
  bit sync_waiting = 1'b0;
  int sync_line = 0;
  int line_wait = 0;
  int idle_left = 0;
  int core_reset_left = INITIAL_RESET_CYCLES;
  int axi_reset_left = INITIAL_RESET_CYCLES;
  bit first_reset = 1'b1;

  // Lanes
  CandidateQueue lane_queue[N_LANES];
  Candidate current[N_LANES];
  bit lane_busy[N_LANES];
  int gap_left[N_LANES];
  bit offer_probe[N_LANES];
  bit bin_taken[N_LANES];
  int cand_issued[N_LANES];
  int cand_finished[N_LANES];
  bit bound[N_LANES];
  bit restoring[N_LANES];
  bit idle_known[N_LANES];
  int last_cycle[N_LANES];
  longint window_bins[N_LANES];
  longint window_cycles[N_LANES];

  // Commands
  Command command_queue[$];
  Command command_offer = null;
  Command command_active = null;
  bit command_offered = 1'b0;
  bit command_running = 1'b0;
  bit command_taken = 1'b0;
  int command_accept_cycle = 0;
  int command_issued = 0;
  int command_completed = 0;
  int last_naming[N_LANES];
  int previous_naming[N_LANES];
  bit last_restore[N_LANES];

  // Races
  int races_issued = 0;
  int races_first = 0;
  int races_after = 0;

  // AXI master
  Access axi_queue[$];
  Access write_access = null;
  Access read_access = null;
  int inject_kind = 0;
  int pairs_checked = 0;

  // Results
  Expected expected[$];
  int latency_target = -1;
  bit held_result_valid = 1'b0;
  logic [31:0] held_result = '0;
  int result_quiet = 0;
  int hold_left = 0;

  // Reset tracking
  bit core_reset_mode = 1'b0;
  bit probe_after = 1'b0;
  bit axi_reset_mode = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit core_window = 1'b0;
  bit core_deep_window = 1'b0;
  bit axi_window = 1'b0;
  bit core_live = 1'b0;
  bit axi_live = 1'b0;
  string reset_kind = "";
  int reset_line = 0;
  int reset_assert_cycle = 0;
  int reset_release_cycle = 0;
  bit reset_pending = 1'b0;
  bit offer_before = 1'b0;
  bit offer_after = 1'b0;
  bit access_after = 1'b0;
  bit access_sampled = 1'b0;
  int reset_bins = 0;
  int core_resets = 0;
  int core_resets_exercised = 0;
  int axi_resets = 0;
  int axi_resets_exercised = 0;
  int reset_results = 0;

  // Core reset with a read and a write
  int staged_reset_cycle = -1;
  int staged_reset_length = 0;
  int staged_reset_line = 0;
  Access ordered_write = null;
  Access order_read = null;
  Access order_write = null;
  int orders_write_first = 0;
  int orders_read_first = 0;

  // Full load
  real edge_ns = 0.0;
  int load_run = 0;
  real load_run_from_ns = 0.0;
  int load_best = 0;
  real load_from_ns = 0.0;
  real load_to_ns = 0.0;
  real first_bin_ns = -1.0;
  real last_result_ns = -1.0;

  // Counters
  int bins_accepted = 0;
  int probes_accepted = 0;
  int commands_accepted = 0;
  int commands_done = 0;
  int results_checked = 0;
  int accesses_checked = 0;
  int accesses_dropped = 0;
  int latency_checks = 0;

  initial begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_queue[lane] = new;
      current[lane] = null;
      lane_busy[lane] = 1'b0;
      gap_left[lane] = 0;
      offer_probe[lane] = 1'b0;
      bin_taken[lane] = 1'b0;
      cand_issued[lane] = 0;
      cand_finished[lane] = 0;
      bound[lane] = 1'b0;
      restoring[lane] = 1'b0;
      idle_known[lane] = 1'b0;
      last_cycle[lane] = -REBIND_CYCLES;
      window_bins[lane] = 0;
      window_cycles[lane] = 0;
      last_naming[lane] = 0;
      previous_naming[lane] = 0;
      last_restore[lane] = 1'b0;
    end
  end

  // Failure
  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, reading line %0d)", reason, cycle, next_line + 1);
    failed = 1'b1;
    $finish;
  endfunction

  // Read the case
  initial begin
    int file;
    string text;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (file == 0)
      fail({"cannot open tests/cases/", test_name, ".txt"});
    while ($fgets(text, file) != 0)
      lines.push_back(text);
    $fclose(file);
    $display("porphyry_tb: case %s, %0d lines", test_name, lines.size());
  end

  // Line parsing
  function automatic void split_words(string text);
    int start = -1;
    words.delete();
    for (int index = 0; index < text.len(); index++) begin
      byte character = text.getc(index);
      bit space = character == " " || character == "\t" || character == "\n" || character == "\r";
      if (space && start >= 0) begin
        words.push_back(text.substr(start, index - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = index;
      end
    end
    if (start >= 0)
      words.push_back(text.substr(start, text.len() - 1));
  endfunction

  function automatic logic [31:0] hex_word(string word);
    logic [31:0] value = '0;
    if (word.len() == 0 || word.len() > 8)
      fail({"bad hex number '", word, "'"});
    for (int index = 0; index < word.len(); index++) begin
      byte character = word.getc(index);
      logic [3:0] digit;
      if (character >= "0" && character <= "9")
        digit = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        digit = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - "A" + 10);
      else begin
        fail({"bad hex number '", word, "'"});
        digit = '0;
      end
      value = {value[27:0], digit};
    end
    return value;
  endfunction

  function automatic int decimal(string word);
    int value = 0;
    if (word.len() == 0 || word.len() > 9)
      fail({"bad count '", word, "'"});
    for (int index = 0; index < word.len(); index++) begin
      byte character = word.getc(index);
      if (character < "0" || character > "9")
        fail({"bad count '", word, "'"});
      value = value * 10 + int'(character - "0");
    end
    return value;
  endfunction

  function automatic void expect_words(int count);
    if (words.size() != count)
      fail($sformatf("'%s' takes %0d operands", words[0], count - 1));
  endfunction

  function automatic logic [11:0] axi_address(string word);
    logic [31:0] address = hex_word(word);
    if (address > 32'hFFF)
      fail({"AXI address out of range: ", word});
    return address[11:0];
  endfunction

  function automatic bit core_register(logic [11:0] address);
    return (address >= 12'h008 && address <= 12'h01F) || (address >= 12'h400 && address <= 12'h5FF);
  endfunction

  // Queue a command and note the lanes it names
  function automatic Command queue_command(int number, string word);
    Command command = new;
    logic [31:0] value;
    logic [1:0] opcode;
    logic [2:0] level;
    logic [2:0] lane;
    logic [7:0] mask;
    value = hex_word(word);
    command.line = number + 1;
    command.data = value[15:0];
    command.order = ++command_issued;
    opcode = value[15:14];
    level = value[13:11];
    lane = value[10:8];
    mask = value[7:0];
    if (opcode <= 2'd1)
      command.names = mask[N_LANES-1:0];
    else
      command.names = (int'(lane) < N_LANES) ? N_LANES'(1) << lane : '0;
    command.restore = opcode <= 2'd1 && level <= 3'd5 && mask != 0 && (mask >> N_LANES) == 0;
    for (int named = 0; named < N_LANES; named++) begin
      command.cand_guard[named] = cand_issued[named];
      if (command.names[named]) begin
        previous_naming[named] = last_naming[named];
        last_naming[named] = command.order;
        last_restore[named] = command.restore;
      end
    end
    command_queue.push_back(command);
    return command;
  endfunction

  // Queue a candidate from its lane and bin tokens
  function automatic Candidate queue_candidate(int number, string lane_word, int first);
    Candidate candidate = new;
    int gap = 0;
    candidate.line = number + 1;
    candidate.lane = decimal(lane_word);
    if (candidate.lane >= N_LANES)
      fail($sformatf("%s names lane %0d", words[0], candidate.lane));
    for (int index = first; index < words.size(); index++) begin
      if (words[index].substr(0, 0) == "w") begin
        gap += decimal(words[index].substr(1, words[index].len() - 1));
      end else begin
        logic [31:0] value = hex_word(words[index]);
        if (value > 32'hFFFF)
          fail({"bin payload too wide: ", words[index]});
        candidate.payloads.push_back(value[15:0]);
        candidate.gaps.push_back(gap);
        gap = 0;
      end
    end
    if (candidate.payloads.size() == 0 || !candidate.payloads[candidate.payloads.size() - 1][0])
      fail({words[0], " does not end with a last bin"});
    for (int index = 0; index + 1 < candidate.payloads.size(); index++)
      if (candidate.payloads[index][0])
        fail({words[0], " has a last bin before its end"});
    candidate.guard = last_naming[candidate.lane];
    candidate.previous_guard = previous_naming[candidate.lane];
    candidate.guard_is_restore = last_restore[candidate.lane];
    cand_issued[candidate.lane]++;
    lane_queue[candidate.lane].put(candidate);
    return candidate;
  endfunction

  // Queue one line
  function automatic void execute_line(int number);
    split_words(lines[number]);
    if (words.size() == 0 || words[0].substr(0, 0) == "#")
      return;

    case (words[0])
      "cand": begin
        Candidate candidate;
        if (words.size() < 4)
          fail("cand needs a lane, a rate and bins");
        candidate = queue_candidate(number, words[1], 3);
        candidate.rate = hex_word(words[2]);
      end

      "cmd": begin
        expect_words(2);
        void'(queue_command(number, words[1]));
      end

      "race": begin
        Command command;
        Candidate candidate;
        if (words.size() < 7)
          fail("race needs a lane, a command, an offset, two rates and bins");
        command = queue_command(number, words[2]);
        candidate = queue_candidate(number, words[1], 6);
        if (!command.names[candidate.lane])
          fail($sformatf("race command %h does not name lane %0d", command.data, candidate.lane));
        if (candidate.gaps[0] != 0)
          fail("race starts with a gap");
        candidate.race = 1'b1;
        candidate.race_command = command;
        candidate.offset = decimal(words[3]);
        candidate.rate_first = hex_word(words[4]);
        candidate.rate_after = hex_word(words[5]);
        command.race = candidate;
        races_issued++;
      end

      "axi_write", "axi_read": begin
        Access request = new;
        request.write = words[0] == "axi_write";
        expect_words(request.write ? 5 : 4);
        request.line = number + 1;
        request.address = axi_address(words[1]);
        request.data = hex_word(words[2]);
        request.strobe = request.write ? hex_word(words[3]) : 4'h0;
        request.response = hex_word(words[request.write ? 4 : 3]);
        axi_queue.push_back(request);
      end

      "axi_write_read": begin
        Access request = new;
        Access partner = new;
        expect_words(8);
        request.line = number + 1;
        request.write = 1'b1;
        request.address = axi_address(words[1]);
        request.data = hex_word(words[2]);
        request.strobe = hex_word(words[3]);
        request.response = hex_word(words[4]);
        partner.line = number + 1;
        partner.write = 1'b0;
        partner.address = axi_address(words[5]);
        partner.data = hex_word(words[6]);
        partner.response = hex_word(words[7]);
        partner.paired = 1'b1;
        request.partner = partner;
        axi_queue.push_back(request);
      end

      "axi_read_write": begin
        Access request = new;
        Access partner = new;
        expect_words(8);
        request.line = number + 1;
        request.write = 1'b0;
        request.address = axi_address(words[1]);
        request.data = hex_word(words[2]);
        request.response = hex_word(words[3]);
        partner.line = number + 1;
        partner.write = 1'b1;
        partner.address = axi_address(words[4]);
        partner.data = hex_word(words[5]);
        partner.strobe = hex_word(words[6]);
        partner.response = hex_word(words[7]);
        partner.after_read = 1'b1;
        partner.delay = 1;
        request.partner = partner;
        axi_queue.push_back(request);
      end

      "sync": begin
        expect_words(1);
        sync_waiting = 1'b1;
        sync_line = number + 1;
        line_wait = 0;
      end

      "idle": begin
        expect_words(2);
        idle_left = decimal(words[1]);
      end

      "res_hold": begin
        expect_words(2);
        hold_left = decimal(words[1]);
      end

      "core_reset": begin
        expect_words(2);
        core_reset_left = decimal(words[1]);
        if (core_reset_left < 1)
          fail("core_reset needs at least one cycle");
        assert_core_reset(number + 1);
      end

      "axi_reset": begin
        expect_words(2);
        axi_reset_left = decimal(words[1]);
        if (axi_reset_left < 1)
          fail("axi_reset needs at least one cycle");
        assert_axi_reset(number + 1);
      end

      "core_reset_read_write": begin
        Access request = new;
        Access partner = new;
        int skew;
        expect_words(12);
        if (axi_busy() || axi_queue.size() != 0)
          fail("core_reset_read_write reached while an AXI access is open");
        staged_reset_length = decimal(words[1]);
        if (staged_reset_length < 1)
          fail("core_reset_read_write needs at least one cycle of reset");
        skew = decimal(words[2]);
        request.line = number + 1;
        request.write = 1'b0;
        request.ordered = 1'b1;
        request.delay = decimal(words[3]);
        request.address = axi_address(words[5]);
        request.data = hex_word(words[6]);
        request.response = hex_word(words[7]);
        partner.line = number + 1;
        partner.write = 1'b1;
        partner.ordered = 1'b1;
        partner.delay = request.delay + decimal(words[4]);
        partner.address = axi_address(words[8]);
        partner.data = hex_word(words[9]);
        partner.strobe = hex_word(words[10]);
        partner.response = hex_word(words[11]);
        request.partner = partner;
        axi_queue.push_back(request);
        ordered_write = partner;

        // count from the first core cycle of an axi cycle, where the AXI master drives
        staged_reset_line = number + 1;
        staged_reset_cycle = (axi_clk ? cycle : cycle + 1) + skew;
        if (staged_reset_cycle == cycle)
          start_staged_reset();
      end

      default: fail({"unknown operation '", words[0], "'"});
    endcase
  endfunction

  // Resets
  function automatic void start_reset_record(string kind, int line);
    check_reset_record();
    reset_kind = kind;
    reset_line = line;
    reset_assert_cycle = cycle;
    reset_pending = 1'b1;
    offer_before = 1'b0;
    offer_after = 1'b0;
    access_after = 1'b0;
    access_sampled = 1'b0;
    reset_bins = 0;
    reset_results = 0;
    $display("[%0d] line %0d %s reset for %0d cycles: bins %0d, results %0d", cycle, line, kind,
             kind == "core" ? core_reset_left : axi_reset_left, bins_accepted, results_checked);
  endfunction

  function automatic void assert_core_reset(int line);
    start_reset_record("core", line);
    core_rst_n = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_mode = 1'b1;
    if (latency_target >= cycle + 2)
      latency_target = -1;
  endfunction

  function automatic void assert_axi_reset(int line);
    start_reset_record("axi", line);
    axi_rst_n = 1'b0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_reset_mode = 1'b1;
    if (write_access != null)
      write_access.unchecked = 1'b1;
    if (read_access != null)
      read_access.unchecked = 1'b1;
  endfunction

  function automatic void start_staged_reset();
    core_reset_left = staged_reset_length;
    staged_reset_cycle = -1;
    assert_core_reset(staged_reset_line);
  endfunction

  // Drop everything issued before a core reset
  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    core_reset_mode = 1'b0;
    if (first_reset)
      return;

    // ID and SCRATCH are served normally while the core is in reset
    if (ordered_write != null && ordered_write.address <= 12'h007 && write_access == ordered_write)
      fail($sformatf("write %h of line %0d not answered during the core reset", ordered_write.address,
                     ordered_write.line));
    ordered_write = null;
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_queue[lane].clear();
      current[lane] = null;
      lane_busy[lane] = 1'b0;
      bin_valid[lane] = 1'b0;
      offer_probe[lane] = 1'b0;
      gap_left[lane] = 0;
      cand_finished[lane] = cand_issued[lane];
      bound[lane] = 1'b0;
      restoring[lane] = 1'b0;
      idle_known[lane] = 1'b1;
    end
    command_queue.delete();
    command_offer = null;
    command_offered = 1'b0;
    command_active = null;
    command_running = 1'b0;
    command_taken = 1'b0;
    cmt_valid = 1'b0;
    command_completed = command_issued;
    expected.delete();
    latency_target = -1;
    held_result_valid = 1'b0;
    reset_release_cycle = cycle;
    inject_kind = 1;
    probe_after = 1'b1;
  endfunction

  function automatic void release_axi_reset();
    axi_rst_n = 1'b1;
    axi_reset_mode = 1'b0;
    if (first_reset)
      return;
    if (write_access != null)
      accesses_dropped++;
    if (read_access != null)
      accesses_dropped++;
    write_access = null;
    read_access = null;
    order_read = null;
    order_write = null;
    accesses_dropped += axi_queue.size();
    axi_queue.delete();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    reset_release_cycle = cycle;
    inject_kind = 2;
  endfunction

  // Tally whether a reset had offers on both sides
  function automatic void check_reset_record();
    if (!reset_pending)
      return;
    reset_pending = 1'b0;
    $display("[%0d] %s reset of line %0d: %0d bins and %0d results during it, offers before %0d, after %0d, access after %0d",
             cycle, reset_kind, reset_line, reset_bins, reset_results, offer_before, offer_after, access_after);
    if (reset_kind == "core") begin
      core_resets++;
      if (offer_before && offer_after && access_after)
        core_resets_exercised++;
    end else begin
      axi_resets++;
      if (offer_before && offer_after && access_after)
        axi_resets_exercised++;
    end
  endfunction

  // Progress report
  function automatic void report(int line, string what);
    $display("[%0d] line %0d %s: bins %0d, commands %0d, results %0d, axi %0d", cycle, line, what,
             bins_accepted, commands_done, results_checked, accesses_checked);
  endfunction

  function automatic bit settled();
    if (expected.size() != 0 || command_queue.size() != 0 || command_offered || command_running)
      return 1'b0;
    if (axi_queue.size() != 0 || axi_busy())
      return 1'b0;
    for (int lane = 0; lane < N_LANES; lane++)
      if (lane_queue[lane].size() != 0 || lane_busy[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string pending_summary();
    string text = $sformatf("%0d results expected", expected.size());
    for (int lane = 0; lane < N_LANES; lane++)
      if (lane_busy[lane])
        text = {text, $sformatf(", lane %0d on line %0d bin %0d", lane, current[lane].line, current[lane].next)};
      else if (lane_queue[lane].size() != 0)
        text = {text, $sformatf(", lane %0d waits on line %0d", lane, lane_queue[lane].peek().line)};
    if (command_offered)
      text = {text, $sformatf(", command of line %0d offered", command_offer.line)};
    else if (command_queue.size() != 0)
      text = {text, $sformatf(", command of line %0d waits", command_queue[0].line)};
    if (command_running)
      text = {text, $sformatf(", command of line %0d running", command_active.line)};
    if (write_access != null)
      text = {text, $sformatf(", AXI write of line %0d open", write_access.line)};
    if (read_access != null)
      text = {text, $sformatf(", AXI read of line %0d open", read_access.line)};
    return text;
  endfunction

  // Walk the case
  function automatic void advance_dispatch();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0)
        release_core_reset();
    end
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0)
        release_axi_reset();
    end
    if (idle_left > 0)
      idle_left--;
    if (staged_reset_cycle == cycle)
      start_staged_reset();
    if (first_reset && core_reset_left == 0 && axi_reset_left == 0)
      first_reset = 1'b0;

    if (sync_waiting) begin
      if (settled()) begin
        sync_waiting = 1'b0;
        if (!final_sync)
          report(sync_line, "sync");
      end else begin
        line_wait++;
        if (line_wait > LINE_TIMEOUT)
          fail({"sync waited too long: ", pending_summary()});
      end
    end

    while (!finishing && !sync_waiting && idle_left == 0 && core_reset_left == 0 && axi_reset_left == 0 &&
           staged_reset_cycle < 0) begin
      if (next_line < lines.size()) begin
        execute_line(next_line);
        next_line++;
      end else if (!final_sync) begin
        final_sync = 1'b1;
        sync_waiting = 1'b1;
        sync_line = lines.size();
        line_wait = 0;
      end else begin
        finishing = 1'b1;
        tail_left = TAIL_CYCLES;
      end
    end
  endfunction

  // Lane drivers
  function automatic bit may_start(int lane, Candidate candidate);
    if (candidate.race)
      return race_due(candidate);
    if (command_completed >= candidate.guard)
      return 1'b1;
    // After a core reset a lane is idle and refuses bins until its restore
    // binds it, so the candidate behind that restore is offered at once.
    return idle_known[lane] && candidate.guard_is_restore && command_completed >= candidate.previous_guard;
  endfunction

  // Offer a race's first bin OFFSET cycles after its command is accepted.
  // Every earlier command has completed once the race command is accepted.
  // cmt_ready is a register, so a command offered while it is high is
  // accepted at this cycle's edge, and OFFSET 0 lands in that cycle.
  function automatic bit race_due(Candidate candidate);
    Command command = candidate.race_command;
    if (command.accept_cycle < 0 && command_offered && command_offer == command && cmt_ready)
      command.accept_cycle = cycle;
    return command.accept_cycle >= 0 && cycle >= command.accept_cycle + candidate.offset;
  endfunction

  function automatic void drive_lanes();
    bit probing = probe_after;
    probe_after = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (core_reset_mode || probing) begin
        if (!bin_valid[lane] || bin_taken[lane]) begin
          bin_valid[lane] = 1'b1;
          bin_data[16*lane +: 16] = PROBE_BIN;
          offer_probe[lane] = 1'b1;
        end
        bin_taken[lane] = 1'b0;
        continue;
      end
      bin_taken[lane] = 1'b0;

      // start the next candidate
      if (!lane_busy[lane] && lane_queue[lane].size() != 0) begin
        if (may_start(lane, lane_queue[lane].peek())) begin
          current[lane] = lane_queue[lane].take();
          lane_busy[lane] = 1'b1;
          gap_left[lane] = current[lane].gaps[0];
        end
      end

      // offer a bin or sit out a gap
      offer_probe[lane] = 1'b0;
      if (!lane_busy[lane]) begin
        bin_valid[lane] = 1'b0;
        bin_data[16*lane +: 16] = 16'($urandom);
      end else if (gap_left[lane] > 0) begin
        bin_valid[lane] = 1'b0;
        bin_data[16*lane +: 16] = 16'($urandom);
        gap_left[lane]--;
      end else begin
        bin_valid[lane] = 1'b1;
        bin_data[16*lane +: 16] = current[lane].payloads[current[lane].next];
      end
    end
  endfunction

  // Commit port driver
  function automatic bit command_may_go(Command command);
    for (int lane = 0; lane < N_LANES; lane++)
      if (command.names[lane] && cand_finished[lane] < command.cand_guard[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_commands();
    if (core_reset_mode) begin
      cmt_valid = 1'b0;
      cmt_data = 16'($urandom);
      command_offer = null;
      command_offered = 1'b0;
      command_taken = 1'b0;
      return;
    end
    if (command_taken) begin
      command_offer = null;
      command_offered = 1'b0;
      command_taken = 1'b0;
    end
    if (!command_offered && command_queue.size() != 0) begin
      if (command_may_go(command_queue[0])) begin
        command_offer = command_queue.pop_front();
        command_offered = 1'b1;
      end
    end
    cmt_valid = command_offered;
    if (command_offered)
      cmt_data = command_offer.data;
    else
      cmt_data = 16'($urandom);
  endfunction

  // AXI master, driven in the first core cycle of each axi_clk cycle
  function automatic bit axi_busy();
    return write_access != null || read_access != null;
  endfunction

  function automatic void drive_axi();
    if (!axi_busy() && !axi_reset_mode) begin
      if (axi_queue.size() != 0) begin
        Access next = axi_queue.pop_front();
        if (next.write)
          write_access = next;
        else
          read_access = next;
        if (next.partner != null && next.partner.write)
          write_access = next.partner;
        else if (next.partner != null)
          read_access = next.partner;
        if (next.ordered) begin
          order_read = next;
          order_write = next.partner;
        end
      end else if (inject_kind != 0) begin
        read_access = new;
        read_access.line = reset_line;
        read_access.write = 1'b0;
        read_access.address = inject_kind == 1 ? 12'h008 : 12'h004;
        read_access.data = inject_kind == 1 ? SLICE_QP_RESET : 32'h0;
        read_access.response = OKAY;
      end
    end
    inject_kind = 0;

    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (write_access != null) begin
      if (write_access.delay > 0) begin
        write_access.delay--;
      end else begin
        s_axi_awvalid = !write_access.address_done;
        s_axi_wvalid = !write_access.data_done;
        s_axi_bready = 1'b1;
        write_access.offered = 1'b1;
        s_axi_awaddr = write_access.address;
        s_axi_wdata = write_access.data;
        s_axi_wstrb = write_access.strobe;
      end
    end
    if (read_access != null) begin
      if (read_access.delay > 0) begin
        read_access.delay--;
      end else begin
        s_axi_arvalid = !read_access.address_done;
        s_axi_rready = 1'b1;
        s_axi_araddr = read_access.address;
        read_access.offered = 1'b1;
      end
    end

    // Change the buses whose valid is low, as AXI allows
    if (!s_axi_awvalid)
      s_axi_awaddr = 12'($urandom);
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end
    if (!s_axi_arvalid)
      s_axi_araddr = 12'($urandom);

    // note the first access after a reset
    if (reset_pending && !access_sampled && reset_release_cycle > reset_assert_cycle) begin
      access_after = s_axi_awvalid || s_axi_arvalid;
      access_sampled = 1'b1;
    end
  endfunction

  function automatic void drive_results();
    if (hold_left > 0) begin
      res_ready = 1'b0;
      hold_left--;
    end else begin
      res_ready = 1'b1;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!failed) begin
      advance_dispatch();
      drive_commands();
      drive_lanes();
      if (axi_clk)
        drive_axi();
      drive_results();
      if (finishing && tail_left == 0)
        finish_run();
      else if (finishing)
        tail_left--;
    end
  end

  // Reset windows, counted in rising edges since the raw input changed.
  // The ports must be quiet from the third edge after assertion until the
  // second edge after release, which fits a two- or three-flop synchronizer.
  function automatic void track_core_reset();
    int position;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    position = core_low_edges + core_high_edges;

    // A pulse of one cycle may reset the whole core or none of it, so the
    // ports are not checked around it.
    core_window = core_low_edges > 1 && position >= 3 && core_high_edges <= 2;

    // The AXI side learns of a core reset through an axi_clk register, so
    // core-side addresses are refused only from the seventh edge, and an
    // access under way before then may be answered SLVERR.
    core_deep_window = core_low_edges > 0 && position >= CORE_REFUSE_EDGE && core_high_edges <= 1;
    if (core_window)
      core_live = 1'b1;
  endfunction

  function automatic void track_axi_reset();
    int position;
    if (!axi_rst_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
    end
    position = axi_low_edges + axi_high_edges;
    axi_window = axi_low_edges > 0 && position >= 3 && axi_high_edges <= 2;
    if (axi_window)
      axi_live = 1'b1;
  endfunction

  // Longest stretch of cycles in which every lane accepts a bin of a
  // candidate. A cycle runs from one rising edge to the next, and its bins are
  // taken at the later one, so a stretch spans from the edge before its first
  // accepting edge to its last.
  function automatic void track_load();
    real previous_ns = edge_ns;
    bit every = 1'b1;
    bit some = 1'b0;
    edge_ns = $realtime;
    for (int lane = 0; lane < N_LANES; lane++) begin
      bit taken = bin_valid[lane] && bin_ready[lane] && lane_busy[lane] && !offer_probe[lane];
      every = every && taken;
      some = some || taken;
    end
    if (some && first_bin_ns < 0.0)
      first_bin_ns = previous_ns;
    if (res_valid && res_ready && core_live)
      last_result_ns = edge_ns;
    if (!every) begin
      load_run = 0;
      return;
    end
    if (load_run == 0)
      load_run_from_ns = previous_ns;
    load_run++;
    if (load_run > load_best) begin
      load_best = load_run;
      load_from_ns = load_run_from_ns;
      load_to_ns = edge_ns;
    end
  endfunction

  // Port rules
  function automatic bit lane_may_accept(int lane);
    return bound[lane] || (restoring[lane] && cycle >= last_cycle[lane] + REBIND_CYCLES);
  endfunction

  function automatic void check_core_ports();
    if (!core_live)
      return;
    if (core_window) begin
      if (bin_ready != '0)
        fail($sformatf("bin_ready %b high during core reset", bin_ready));
      if (res_valid)
        fail("res_valid high during core reset");
      if (cmt_ready)
        fail("cmt_ready high during core reset");
      return;
    end
    for (int lane = 0; lane < N_LANES; lane++)
      if (bin_ready[lane] && !lane_may_accept(lane))
        fail($sformatf("bin_ready[%0d] high on a lane that no restore has bound since its last bin (cycle %0d)",
                       lane, last_cycle[lane]));
  endfunction

  // Result port
  function automatic void take_results();
    if (!core_live)
      return;

    // check hold and latency
    if (held_result_valid && core_rst_n && !core_window) begin
      if (!res_valid)
        fail($sformatf("res_valid dropped before res_ready with res_data %h", held_result));
      else if (res_data != held_result)
        fail($sformatf("res_data changed from %h to %h while res_ready was low", held_result, res_data));
    end
    held_result_valid = res_valid && !res_ready;
    held_result = res_data;
    if (latency_target >= 0) begin
      if (cycle < latency_target && res_valid)
        fail($sformatf("res_valid high %0d cycles after a last bin, %0d expected",
                       cycle - (latency_target - RESULT_LATENCY), RESULT_LATENCY));
      if (cycle == latency_target) begin
        if (!res_valid)
          fail($sformatf("res_valid low %0d cycles after a last bin with no older result", RESULT_LATENCY));
        latency_target = -1;
        latency_checks++;
      end
    end

    // compare a taken result
    if (res_valid && res_ready) begin
      Expected head;
      if (expected.size() == 0) begin
        fail($sformatf("extra result %h", res_data));
        return;
      end
      head = expected.pop_front();
      if (res_data != head.rate)
        fail($sformatf("result %h, expected %h for the cand of line %0d (lane %0d, last bin in cycle %0d)",
                       res_data, head.rate, head.line, head.lane, head.cycle));
      results_checked++;
      if (reset_pending)
        reset_results++;
    end

    // catch a result that never comes
    if (expected.size() != 0 && !res_valid && res_ready && settled_except_results())
      result_quiet++;
    else
      result_quiet = 0;
    if (result_quiet > MISSING_RESULT_CYCLES)
      fail($sformatf("%0d expected results missing, next for the cand of line %0d",
                     expected.size(), expected[0].line));
  endfunction

  function automatic bit settled_except_results();
    if (command_queue.size() != 0 || command_offered || command_running)
      return 1'b0;
    for (int lane = 0; lane < N_LANES; lane++)
      if (lane_queue[lane].size() != 0 || lane_busy[lane])
        return 1'b0;
    return !core_reset_mode;
  endfunction

  // Bin ports
  function automatic void take_bins();
    bit pushed = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      Candidate candidate = current[lane];
      bit accepted = bin_valid[lane] && bin_ready[lane];

      // The window of a candidate runs from the cycle that accepts its first
      // bin to the cycle that accepts its last, and counts only cycles with
      // bin_valid high. Cycles before the first acceptance belong to the
      // restore that binds the lane, and wN gaps are not offered.
      if (lane_busy[lane] && !offer_probe[lane] && bin_valid[lane]) begin
        if (candidate.started || accepted)
          candidate.window_cycles++;
      end

      if (!accepted)
        continue;
      bin_taken[lane] = 1'b1;
      if (reset_pending)
        reset_bins++;
      if (offer_probe[lane] || !lane_busy[lane]) begin
        probes_accepted++;
        continue;
      end

      bins_accepted++;
      if (candidate.race && !candidate.started)
        decide_race(candidate);
      candidate.started = 1'b1;
      candidate.next++;
      if (candidate.next < candidate.payloads.size()) begin
        gap_left[lane] = candidate.gaps[candidate.next];
        continue;
      end

      // expect the result of a last bin
      begin
        Expected entry = new;
        entry.line = candidate.line;
        entry.lane = lane;
        entry.cycle = cycle;
        entry.rate = candidate.rate;
        if (expected.size() == 0 && !pushed && core_rst_n && latency_target < 0)
          latency_target = cycle + RESULT_LATENCY;
        expected.push_back(entry);
        pushed = 1'b1;
      end
      last_cycle[lane] = cycle;
      candidate.last_accept = cycle;
      bound[lane] = 1'b0;
      cand_finished[lane]++;
      window_bins[lane] += candidate.payloads.size();
      window_cycles[lane] += candidate.window_cycles;
      current[lane] = null;
      lane_busy[lane] = 1'b0;
    end
  endfunction

  // Races
  function automatic void decide_race(Candidate candidate);
    Command command = candidate.race_command;
    bit completed = command_completed >= command.order ||
                    (command_running && command_active == command && cmt_ready && cycle > command.accept_cycle);
    string winner = "bin";
    candidate.bin_first = !completed;
    candidate.rate = completed ? candidate.rate_after : candidate.rate_first;
    if (completed) begin
      winner = "command";
      races_after++;
    end else begin
      races_first++;
    end
    $display("[%0d] line %0d race on lane %0d at offset %0d: first bin taken %0d cycles after the command, %s first",
             cycle, candidate.line, candidate.lane, candidate.offset, cycle - command.accept_cycle, winner);
  endfunction

  function automatic void check_race_drain(Command command);
    Candidate candidate = command.race;
    if (candidate.last_accept < 0 || cycle < candidate.last_accept + DRAIN_CYCLES)
      fail($sformatf("race command %h of line %0d completed before its lane drained (last bin in cycle %0d)",
                     command.data, command.line, candidate.last_accept));
  endfunction

  // Commit port
  function automatic void take_commands();
    if (!core_live || core_window)
      return;
    if (command_running && cmt_ready) begin
      if (cycle == command_accept_cycle + 1)
        fail($sformatf("cmt_ready high in the cycle after command %h of line %0d was accepted",
                       command_active.data, command_active.line));
      commands_done++;
      command_completed = command_active.order;
      if (command_active.race != null && command_active.race.bin_first)
        check_race_drain(command_active);
      if (command_active.restore)
        for (int lane = 0; lane < N_LANES; lane++)
          if (command_active.names[lane]) begin
            bound[lane] = 1'b1;
            restoring[lane] = 1'b0;
            idle_known[lane] = 1'b0;
          end
      command_active = null;
      command_running = 1'b0;
    end
    if (cmt_valid && cmt_ready && command_offered) begin
      if (command_offer.accept_cycle >= 0 && command_offer.accept_cycle != cycle)
        fail($sformatf("command %h of line %0d accepted in cycle %0d, not in the cycle its race expected",
                       command_offer.data, command_offer.line, cycle));
      command_offer.accept_cycle = cycle;
      command_active = command_offer;
      command_running = 1'b1;
      command_accept_cycle = cycle;
      command_taken = 1'b1;
      commands_accepted++;
      if (command_active.restore)
        for (int lane = 0; lane < N_LANES; lane++)
          if (command_active.names[lane])
            restoring[lane] = 1'b1;
    end
  endfunction

  // AXI responses
  function automatic void finish_access(Access access, logic [1:0] response, logic [31:0] data);
    string kind = "read";
    string what;
    bit tolerated = access.core_cut && response == SLVERR;
    if (access.write)
      kind = "write";
    what = $sformatf("%s %h of line %0d", kind, access.address, access.line);
    if (!access.unchecked && !tolerated) begin
      if (response != access.response)
        fail($sformatf("%s answered %0d, expected %0d", what, response, access.response));
      if (!access.write && access.response != DECERR && data != access.data)
        fail($sformatf("%s returned %h, expected %h", what, data, access.data));
    end
    accesses_checked++;
  endfunction

  // Order of a core_reset_read_write pair, judged at each axi edge before
  // its handshakes are booked. A read that the slave took in the edge at
  // which s_axi_awvalid was first seen high counts as taken first.
  function automatic void check_order();
    bit write_taken;
    if (order_read == null)
      return;
    if (order_write.seen_cycle < 0 && write_access == order_write && s_axi_awvalid)
      order_write.seen_cycle = cycle;
    write_taken = (order_write.address_done || (write_access == order_write && s_axi_awvalid && s_axi_awready)) &&
                  (order_write.data_done || (write_access == order_write && s_axi_wvalid && s_axi_wready));
    if (write_taken && order_write.taken_cycle < 0)
      order_write.taken_cycle = cycle;

    if (order_read.taken_cycle < 0 && read_access == order_read && s_axi_arvalid && s_axi_arready) begin
      order_read.taken_cycle = cycle;
      if (order_write.seen_cycle >= 0 && order_write.seen_cycle < cycle && !write_taken)
        fail($sformatf("read %h of line %0d taken before the write %h, whose valids were seen from cycle %0d",
                       order_read.address, order_read.line, order_write.address, order_write.seen_cycle));
      if (!write_taken)
        order_write.after_read = 1'b1;
    end

    // the slave takes a write of its own registers one axi cycle after its valids
    if (order_write.address <= 12'h007 && !order_write.after_read && !write_taken &&
        order_write.seen_cycle >= 0 && cycle >= order_write.seen_cycle + 2)
      fail($sformatf("write %h of line %0d not taken one axi cycle after its valids were seen in cycle %0d",
                     order_write.address, order_write.line, order_write.seen_cycle));
  endfunction

  function automatic void note_order();
    string first = "write";
    if (order_read == null || read_access == order_read || write_access == order_write)
      return;
    if (order_write.after_read) begin
      first = "read";
      orders_read_first++;
    end else begin
      orders_write_first++;
    end
    $display("[%0d] line %0d read %h taken in cycle %0d, write %h in cycle %0d (valids from cycle %0d), %s first",
             cycle, order_read.line, order_read.address, order_read.taken_cycle, order_write.address,
             order_write.taken_cycle, order_write.seen_cycle, first);
    order_read = null;
    order_write = null;
  endfunction

  // AXI handshakes
  function automatic void take_axi();
    if (!axi_live)
      return;
    if (axi_window) begin
      if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)
        fail($sformatf("AXI outputs awready %b wready %b bvalid %b arready %b rvalid %b during axi reset",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      return;
    end

    if (core_deep_window && core_register(s_axi_awaddr) && s_axi_awvalid && s_axi_awready)
      fail($sformatf("write to core register %h accepted during core reset", s_axi_awaddr));
    if (core_deep_window && core_register(s_axi_araddr) && s_axi_arvalid && s_axi_arready)
      fail($sformatf("read of core register %h accepted during core reset", s_axi_araddr));

    // check that each response has its access
    if (s_axi_bvalid) begin
      if (write_access == null)
        fail("AXI write response with no write outstanding");
      else if (!(write_access.address_done && write_access.data_done))
        fail($sformatf("write response before the write of line %0d was complete", write_access.line));
    end
    if (s_axi_rvalid) begin
      if (read_access == null)
        fail("AXI read response with no read outstanding");
      else if (!read_access.address_done)
        fail($sformatf("read response before the read of line %0d was complete", read_access.line));
    end
    check_order();
    if (failed)
      return;

    // The write of a pair is served first, so its read may be answered in
    // the same cycle as the write response but never before it.
    if (write_access != null) begin
      if (s_axi_rvalid && s_axi_rready && !write_access.after_read && !(s_axi_bvalid && s_axi_bready))
        fail($sformatf("read %h of line %0d answered before its write %h", read_access.address,
                       read_access.line, write_access.address));

      // A write offered behind a read that the slave has taken waits for it.
      if (s_axi_bvalid && write_access.after_read && read_access != null)
        fail($sformatf("write %h of line %0d answered before the read %h that it followed",
                       write_access.address, write_access.line, read_access.address));
    end

    // take the write side
    if (write_access != null) begin
      if (s_axi_bvalid && s_axi_bready) begin
        finish_access(write_access, s_axi_bresp, 32'h0);
        if (write_access.after_read && !failed) begin
          pairs_checked++;
          $display("[%0d] line %0d read and write of %h answered", cycle, write_access.line, write_access.address);
        end
        write_access = null;
      end else begin
        if (s_axi_awvalid && s_axi_awready)
          write_access.address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          write_access.data_done = 1'b1;
      end
    end

    // take the read side
    if (read_access != null) begin
      if (s_axi_rvalid && s_axi_rready) begin
        finish_access(read_access, s_axi_rresp, s_axi_rdata);
        if (read_access.paired && !failed) begin
          pairs_checked++;
          $display("[%0d] line %0d write and read of %h answered", cycle, read_access.line, read_access.address);
        end
        read_access = null;
      end else if (s_axi_arvalid && s_axi_arready) begin
        read_access.address_done = 1'b1;
      end
    end
    note_order();
  endfunction

  // Reset exercise
  function automatic void note_reset_offers();
    if (!reset_pending)
      return;
    if (cycle == reset_assert_cycle + 2 && bin_valid != '0)
      offer_before = 1'b1;
    if (reset_release_cycle > reset_assert_cycle && cycle == reset_release_cycle && bin_valid != '0)
      offer_after = 1'b1;
    if (reset_release_cycle > reset_assert_cycle && cycle >= reset_release_cycle + 3)
      check_reset_record();
  endfunction

  always @(posedge core_clk) begin
    if (!failed) begin
      track_core_reset();
      if (axi_clk)
        track_axi_reset();
      if (core_low_edges > 0 && core_low_edges + core_high_edges < CORE_REFUSE_EDGE) begin
        if (write_access != null && write_access.offered)
          write_access.core_cut = write_access.core_cut || write_access.address > 12'h007;
        if (read_access != null && read_access.offered)
          read_access.core_cut = read_access.core_cut || read_access.address > 12'h007;
      end
      note_reset_offers();
      check_core_ports();
      track_load();
      take_results();
      take_bins();
      take_commands();
      if (axi_clk)
        take_axi();
      cycle++;
      if (cycle > CYCLE_LIMIT)
        fail("watchdog: cycle limit reached");
    end
  end

  // End of run
  function automatic void finish_run();
    real least = 0.0;
    bit any = 1'b0;
    string ratios = "";
    check_reset_record();
    if (expected.size() != 0)
      fail($sformatf("%0d expected results missing at the end", expected.size()));

    // A run with resets must offer bins on both sides of at least one of
    // each kind and make an AXI access right after it.
    if (core_resets != 0 && core_resets_exercised == 0)
      fail("no core reset had bin offers on both sides and an AXI access after release");
    if (axi_resets != 0 && axi_resets_exercised == 0)
      fail("no axi reset had bin offers on both sides and an AXI access after release");

    // The offsets must land on both sides of the cycle in which the hold takes effect.
    if (races_issued != 0) begin
      $display("races: %0d won by the first bin, %0d by the command", races_first, races_after);
      if (races_first == 0 || races_after == 0)
        fail($sformatf("all %0d races went the same way", races_issued));
    end
    if (orders_write_first + orders_read_first != 0)
      $display("core reset reads and writes: %0d served write first, %0d read first", orders_write_first,
               orders_read_first);

    // Power is judged over the full-load stretch, so the workload must have one.
    if (test_name == "workload") begin
      $display("FIGURE full_load_cycles %0d", load_best);
      $display("FIGURE full_load_from_ns %0.3f", load_from_ns);
      $display("FIGURE full_load_to_ns %0.3f", load_to_ns);
      $display("FIGURE workload_from_ns %0.3f", first_bin_ns);
      $display("FIGURE workload_to_ns %0.3f", last_result_ns);
      if (load_best < FULL_LOAD_CYCLES)
        fail($sformatf("longest stretch with every lane accepting a bin is %0d cycles, %0d needed for the power window",
                       load_best, FULL_LOAD_CYCLES));
    end
    if (failed)
      return;
    for (int lane = 0; lane < N_LANES; lane++) begin
      real ratio = window_cycles[lane] == 0 ? 0.0 : real'(window_bins[lane]) / real'(window_cycles[lane]);
      ratios = {ratios, $sformatf(" %0.4f", ratio)};
      if (window_cycles[lane] != 0 && (!any || ratio < least)) begin
        least = ratio;
        any = 1'b1;
      end
    end
    report(lines.size(), "end");
    $display("lane bins per cycle:%s (%0d probe bins, %0d latency checks, %0d accesses dropped, %0d write-read pairs)",
             ratios, probes_accepted, latency_checks, accesses_dropped, pairs_checked);
    $display("FIGURE cycles %0d", cycle);
    if (test_name == "workload")
      $display("FIGURE lane_bins_per_cycle %0.4f", least);
    if (!failed)
      $display("BENCH PASS");
    failed = 1'b1;
    $finish;
  endfunction

endmodule
